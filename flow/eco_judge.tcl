# Timing judgement at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)
set tag [string toupper $corner]
set spef $::env(ECO_SPEF)
set report $::env(ECO_REPORT)
set_thread_count $::env(THREADS)

# Read the design, this corner's libraries alone, the constraints and the wires.
# Hold is judged from an ideal edge at the data pins, as the flow repairs it.
# One corner a session, as at sign-off: with both loaded, the port budgets'
# reference register is picked against both corners and moves the hold figure.
source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] hold_edge.tcl]
read_db $::env(ECO_ODB)
read_corner_libraries $platform $corner
read_spef $spef
read_hold_edge_constraints $::env(SDC_FUNC) [file dirname $report] read_sdc
read_spef $spef
puts "eco judge: $::env(ECO_ODB) at $tag with [file tail $spef], clk period $::env(CORE_PERIOD) ps"

# Count the endpoints below the slack floor on one side.
# The floor of 1 ps covers the router's timer, which read the worst hold
# slack at FF 0.2 ps above the sign-off command's on the same SPEF.
set floor 1.0
proc failing_endpoints {side floor} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max $floor] {
    incr count
  }
  return $count
}

# Write each figure as check, worst value and count of misses
set channel [open $report w]
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set misses [failing_endpoints $side $floor]
  puts $channel [format "%s\t%s\t%.2f\t%d" $tag $check $worst $misses]
  puts [format "eco judge: %s at %s: worst %.2f ps, %d endpoints below %.1f ps" $check $tag $worst $misses $floor]
}
foreach check {slew capacitance fanout} {
  set misses [sta::max_${check}_violation_count]
  puts $channel [format "%s\t%s\t-\t%d" $tag $check $misses]
  puts "eco judge: $check at $tag: $misses violations"
}
close $channel

# Show the worst paths on each side
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 2
