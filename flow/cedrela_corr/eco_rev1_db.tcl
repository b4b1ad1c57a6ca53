# DATABASE
# The spliced DEF becomes the database that the flow's report and GDS steps
# read as their routed and filled input.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_RESULT)
