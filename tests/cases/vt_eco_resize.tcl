# Failing case of the threshold-flavour ECO's proof: the first setup repair
# also resizes one buffer to a wider cell, which moves its pins, and the
# stage must stop before it writes its database.
rename repair_timing repair_timing_of_the_flow
proc repair_timing {args} {
  repair_timing_of_the_flow {*}$args
  if {[info exists ::resized]} {
    return
  }
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "BUFx2_ASAP7_75t_R"} {
      set ::resized [get_full_name $inst]
      replace_cell $inst [lindex [get_lib_cells */BUFx3_ASAP7_75t_R] 0]
      puts "failing case: $::resized resized from BUFx2 to BUFx3"
      return
    }
  }
  error "failing case: no BUFx2_ASAP7_75t_R to resize"
}
source $::env(FLOW_SCRIPTS)/vt_eco.tcl
