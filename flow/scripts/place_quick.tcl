# The placement of the layout flow without the timing-driven pass of global
# placement, which takes most of the stage. CI uses it, because none of its
# checks reads placed timing.
rename global_placement global_placement_of_the_flow
proc global_placement {args} {
  global_placement_of_the_flow {*}[lsearch -all -inline -not -exact $args -timing_driven]
}

source $::env(FLOW_SCRIPTS)/place.tcl
