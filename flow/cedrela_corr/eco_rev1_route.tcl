# ROUTE THE LISTED NETS
# A scratch session from the DEF in which every other net is special: the
# global and detailed routers see those wires as fixed shapes and route only
# the nets that the mapping list touched.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
source $::env(ECO_FASTROUTE_TCL)

global_route -allow_congestion -verbose
set guides [file rootname $::env(ECO_ROUTED_DEF)].guide
write_guides $guides
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 \
  -output_drc [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
check_antennas -report_file [file rootname $::env(ECO_ROUTED_DEF)]_antenna.rpt
write_def $::env(ECO_ROUTED_DEF)
