# The repaired database is routed in a lean session, as in the routing
# stage. Wires that the repair left in place are kept.
read_db $::env(STAGE_DIR)/5_2_eco.odb

detailed_route -output_drc $::env(STAGE_DIR)/5_3_eco_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_3_eco_route_antennas.rpt

set violations 0
if {[file exists $::env(STAGE_DIR)/5_3_eco_route_drc.rpt]} {
  set drc_file [open $::env(STAGE_DIR)/5_3_eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}

write_db $::env(STAGE_DIR)/5_3_eco_route.odb

# routed report
set report [open $::env(STAGE_DIR)/5_3_eco_route.rpt w]
puts $report [format "%-24s %9d" "router violations" $violations]
puts $report [format "%-24s %9d" "cells" [llength [[ord::get_db_block] getInsts]]]
close $report
