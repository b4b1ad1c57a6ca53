# SCAN FLOPS
# Every flop of the scan domains becomes its scan twin of the same drive, on
# the same nets. The scan enable is joined here and the scan data pins are
# stitched by location after global placement.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {[lsearch -exact [lmap pattern $excluded {string match $pattern $plain_name}] 1] >= 0} {
    continue
  }

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  # The twin takes the flop's place in a fenced group too.
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped"

# INFERRED CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Each is
# joined to scan_en here, so that every gate is open in shift. Gates of the
# RTL already have their test enable wired and are left alone.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL" || [$tie_net getSigType] eq "GROUND"} {
    set tied 1
  } else {
    set tied [expr {[llength [lmap iterm [$tie_net getITerms] {
      expr {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]] > 0}]
  }
  if {!$tied} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie_net ne "NULL"} {
    dict set tie_nets [$tie_net getName] $tie_net
  }
  incr joined
}

# A tie cell left without loads goes with its net.
foreach tie_net [dict values $tie_nets] {
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "clock gates joined to scan_en: $joined"

# The constraints named the plain flops' pins, so they are read again onto
# the scan flops.
source $::env(FLOW_SDC)
