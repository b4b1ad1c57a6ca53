# LAYER AND VIA RC
# The platform's values, with every via at the technology LEF's resistance
# (Via1 to Via4 20 ohm). The platform's RC script sets a tenth of that, so
# that the flow's estimates and its own extraction timed clock trees and long
# wires faster than sign-off's extraction, which takes the LEF's values.
# Sourced after the Liberty files, whose units set_layer_rc takes.
source $::env(PLATFORM_DIR)/setRC.tcl

set cut_ohms {}
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
    set cut 0
  }
}
close $lef
if {![dict exists $cut_ohms Via1]} {
  error "layer_rc: no cut resistance for Via1 in $::env(TECH_LEF)"
}
dict for {layer ohms} $cut_ohms {
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
  }
}
