suppress_message STA 1212

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/tte_func.sdc

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}

# parasitics
source $::env(SET_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Signals are routed on M2 to M7 and the clock on M4 to M7. M1 carries the
# cell pins and rails, and the detailed router still reaches it for pin
# access. M8 and M9 belong to the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25

# Over the macro row M6 is the only horizontal layer left to signals, so it
# keeps its full capacity there and everywhere else.
set_global_routing_layer_adjustment M6-M7 0.0

# global route
# An attempt that leaves overflow stops the stage before detailed routing,
# with the congestion report beside the saved database.
utl::teeStringBegin
set failed [catch {
  global_route -congestion_iterations 50 \
    -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt -verbose
} message]
set global_route_log [utl::teeStringEnd]
set overflow "n/a"
if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)} $global_route_log -> overflow]} {
  puts "global route overflow: $overflow"
}
if {$failed} {
  write_db $::env(STAGE_DIR)/5_route_failed.odb
  error "global route left overflow ($overflow), see 5_route_congestion.rpt: $message"
}

# repair on global route parasitics
# Slew is repaired with the test controls free, because nets that func
# holds constant (scan_en, test_mode and the BIST select and their trees)
# are skipped otherwise and still switch in the test modes. The 20% margin
# leaves room for the routed wires, which come out longer than the global
# route's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/modes.tcl
free_test_controls

# A placement buffer drove 109 loads in R13 and broke the slew limit at
# sign-off although the estimate passed. Nets over 64 loads are split here.
# A limit of 24 at placement had cost 232 ps (P9).
# The split drives each part from a BUFx2, and the same call leaves those
# over the slew limit: in R14 the buffers that took 64 scan_en loads each
# reached 520 ps at this stage and 450 ps at sign-off. A second call
# repairs them (on R14's global route: 84 nets, 67 cells resized, 132
# buffers, no pin left over the 320 ps limit).
# In R20 a placement buffer with 64 loads over 24 by 20 um passed this
# repair and reached 308 ps at the slow corner after detailed routing and
# 328 ps at the fast corner at sign-off, where the larger pin capacitances
# of the fast Liberty views give slews above the slow ones. Nets over 48
# loads are split, and the 30% margin leaves room for both the routed wires
# and the fast corner.
set_max_fanout 48 [current_design]
repair_design -slew_margin 30
repair_design -slew_margin 30
if {$::env(SETUP_REPAIR)} {
  foreach test_mode {0 1} {
    hold_at_speed_modes $test_mode
    repair_timing -setup -verbose
  }
}

# hold repair
# Every mode gets its hold repair, as after the tree, with the same setup
# margin. The platform bars the HB delay cells with every other *xp* cell,
# and hold repair takes them back, because one delay cell does the work of
# two or three buffers.
free_test_controls
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -setup_margin 60 -verbose
read_shift_constraints
repair_timing -hold -hold_margin 10 -setup_margin 60 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
read_func_constraints

# setup and hold once more
# Hold cells on a pin that a setup-critical path shares leave that path short
# (R12, -60.4 ps after hold repair from +0.1 ps before). The same repair on
# the routed layout won the slack back by resizing around the hold cells, so
# it runs here too. Buffer removal is skipped, so that the hold cells stay,
# and hold repair then keeps 20 ps of setup slack. The detailed route of
# R13 lost 15 ps against this stage, which the 15 ps setup margin covers.
if {$::env(SETUP_REPAIR)} {
  foreach test_mode {0 1} {
    hold_at_speed_modes $test_mode
    repair_timing -setup -skip_buffer_removal -setup_margin 15 -verbose
  }
  free_test_controls
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  read_shift_constraints
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  read_func_constraints
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_route_congestion_repair.rpt

# antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so on this kit both steps find nothing.
repair_antennas -iterations 5
check_placement -verbose
estimate_parasitics -global_routing

write_db $::env(STAGE_DIR)/5_1_global_route.odb

# global route report
set report [open $::env(STAGE_DIR)/5_1_global_route.rpt w]
puts $report [format "%-24s %9s" "global route overflow" $overflow]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-24s %9.1f ps" "grt setup wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $report [format "%-24s %9.1f ps" "grt setup tns $corner" \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $report [format "%-24s %9.1f ps" "grt hold wns $corner" \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
}
# Slew pins over the Liberty limit, with the test controls free, so that the
# scan_en and test_mode trees count. Detailed routing lengthens the wires,
# so a pin over here is over at sign-off.
# Both corners are counted, since the fast corner's slews are the larger.
free_test_controls
foreach corner {slow fast} {
  set file $::env(STAGE_DIR)/5_1_global_route_slew_$corner.rpt
  report_check_types -max_slew -violators -scenes [sta::find_scene $corner] > $file
  set slew_pins 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr slew_pins
    }
  }
  close $stream
  puts $report [format "%-24s %9d" "grt slew pins $corner" $slew_pins]
}
read_func_constraints
close $report
