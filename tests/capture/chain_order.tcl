# The chains are traced once more with the procs of scan_chains.tcl, so that the
# capture testbench knows the position and polarity of every flip-flop.
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]

set out [open $::env(CAPTURE_CHAINS) w]
for {set c 0} {$c < $chain_count} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set names [lmap flop [dict get [lindex $chains $c] flops] {lindex $flop 0}]
  set position 0
  set inversions 0
  while {1} {
    lassign [lindex [next_element $net] 0] element kind passed
    incr inversions $passed
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      set net [[$element findITerm Q] getNet]
      continue
    }
    set name [string map {\\ ""} [$element getName]]
    if {$name ne [lindex $names $position]} {
      error "scan chain $c position $position: $name, scan_chains.tcl has [lindex $names $position]"
    }
    puts $out "flop $c $position $inversions $name"
    incr position
    incr inversions
    set net [[$element findITerm QN] getNet]
  }
  if {$inversions != [dict get [lindex $chains $c] inversions]} {
    error "scan chain $c: $inversions inversions, scan_chains.tcl has [dict get [lindex $chains $c] inversions]"
  }
  puts $out "chain $c $position $inversions"
}
close $out
puts "capture chains: written to $::env(CAPTURE_CHAINS)"
