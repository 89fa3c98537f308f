# Constraints for hold repair

# Write a copy of the functional constraints in which the data inputs keep
# their driving cell for setup only, and return its path. Hold is then timed
# from an ideal edge at each data pin, the fastest that the top can bring, so
# that hold holds with the specified driver and without it. The clock pins keep
# the driver at both edges, since their tree latency references both sides.
proc hold_edge_constraints {file dir} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {(?n)^set_driving_cell (.*) \[all_inputs\]$}
  if {[regexp -all $pattern $text] != 1} {
    error "hold edge: $file must set one driving cell on all inputs"
  }
  regexp $pattern $text line arguments
  set clocks "set_driving_cell $arguments \[get_ports {clk pclk}\]"
  set data "set_driving_cell -max $arguments \[all_inputs -no_clocks\]"
  set copy [file join $dir hold_edge_[pid].sdc]
  set channel [open $copy w]
  puts -nonewline $channel [string map [list $line "$clocks\n$data"] $text]
  close $channel
  return $copy
}

# Read the functional constraints behind the built tree with the hold edge
# above, through reader (read_sdc_strict where the stage sources checks.tcl),
# and delete the copy
proc read_hold_edge_constraints {file dir {reader read_sdc_strict}} {
  set ::clock_tree_built 1
  set constraints [hold_edge_constraints $file $dir]
  $reader $constraints
  file delete $constraints
}
