# Connect supplies and write the database that the flow's report and GDS
# steps read.
read_db $::env(EC_FINISH_INPUT)
set block [ord::get_db_block]

global_connect
check_placement

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "finish.tcl: $floating supply pins left unconnected"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
