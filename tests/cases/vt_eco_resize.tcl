# Failing case of the threshold-flavour ECO's proof: the first setup repair
# also resizes one buffer from BUFx2 to the wider BUFx3 of the same flavour,
# which moves its pins, and the stage must stop before it writes its
# database.
rename repair_timing repair_timing_of_the_flow
proc repair_timing {args} {
  repair_timing_of_the_flow {*}$args
  if {[info exists ::resized]} {
    return
  }
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {[regsub {^BUFx2_(ASAP7_75t_(SL|L|R))$} $ref {BUFx3_\1} wider]} {
      set ::resized [get_full_name $inst]
      replace_cell $inst [lindex [get_lib_cells */$wider] 0]
      puts "failing case: $::resized resized from $ref to $wider"
      return
    }
  }
  error "failing case: no BUFx2 to resize"
}
source $::env(FLOW_SCRIPTS)/vt_eco.tcl
