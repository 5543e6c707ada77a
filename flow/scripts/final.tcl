suppress_message STA 1212

# corners
define_corners slow typical fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_DIR)/5_4_vt_eco.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/tte_func.sdc

# parasitics
source $::env(SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Rows are cut around the macros and their halos, so once every row is full
# the cells cover exactly the area of the rows.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "rows not filled: %.2f um2 of %.2f um2 covered" \
    [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]
}

# final checks
check_antennas -report_file $::env(STAGE_DIR)/6_final_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# layout
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def

# hand-off netlist, constraints and abstract
set physical_cells [concat TAPCELL_ASAP7_75t_L $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/6_final.v
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(STAGE_DIR)/6_final.sdc
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/tte.lef

# The timing views are written from a copy of the constraints without the
# board's driving cell, which would otherwise be counted into every arc.
set sdc_file [open $::env(STAGE_DIR)/6_final.sdc]
set view_sdc [open $::env(STAGE_DIR)/6_view.sdc w]
foreach line [split [read $sdc_file] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $sdc_file
close $view_sdc

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final.spef
}

# stage report
set report [open $::env(STAGE_DIR)/6_final.rpt w]
foreach corner {slow typical fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-24s %9.1f ps" "setup wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $report [format "%-24s %9.1f ps" "setup tns $corner" \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $report [format "%-24s %9.1f ps" "hold wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
}
puts $report [format "%-24s %9d" "cells" [llength [get_cells *]]]

# clock-pin slew
# The limit of 60 ps is judged at the typical corner on every pin of the
# clock tree, macros and clock gates included.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  lappend clock_nets [$net getName]
}
set clock_pins [get_pins -of_objects [get_nets $clock_nets] -filter "direction == input"]
foreach corner {slow typical fast} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 1], \
                        [$vertex slew_scenes_string fall $scene max 0 1])}]
    if {$slew > 60} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-24s %9.1f ps at %s, %d pins over 60 ps" "clock pin slew $corner" $worst $worst_pin $over]
}
close $report

report_clock_skew -setup >> $::env(STAGE_DIR)/6_final.rpt
report_clock_skew -hold >> $::env(STAGE_DIR)/6_final.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  >> $::env(STAGE_DIR)/6_final.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
  >> $::env(STAGE_DIR)/6_final.rpt
report_power -scene typical >> $::env(STAGE_DIR)/6_final.rpt
report_design_area
report_cell_usage

# GDS
# The technology file names its LEFs relative to the DEF, or the stream
# loses its vias with only a warning.
exec python3 $::env(ORFS_UTILS)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH) \
  --output $::env(STAGE_DIR)/klayout.lyt \
  --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
  --reference-dir $::env(STAGE_DIR)

# The macros have no layout in the kit and stay empty cells in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=tte \
  -rd in_def=$::env(STAGE_DIR)/6_final.def \
  -rd in_files=$::env(CELL_GDS) \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$::env(STAGE_DIR)/6_final.gds \
  -rd tech_file=$::env(STAGE_DIR)/klayout.lyt \
  -r $::env(ORFS_UTILS)/def2stream.py >@ stdout 2>@ stderr
