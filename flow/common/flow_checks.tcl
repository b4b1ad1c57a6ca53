# PLACEMENT CHECKS
# The flow stops here on an unconstrained endpoint, a macro out of place or a
# supply pin that the grid does not reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints
with_output_to_variable setup_report {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> count]} {
  puts $setup_report
  lappend faults "$count unconstrained endpoints"
}

# Macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend faults "$name is off the 5 nm grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FLOW CHECK: $fault"
  }
  error "[llength $faults] placement checks failed"
}
puts "FLOW CHECK: constraints, macros and supplies pass"

# TIMING AT PLACEMENT
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
