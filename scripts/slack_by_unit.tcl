# Setup endpoints near the period, by unit

set platform $::env(PLATFORM_DIR)
set window $::env(SLACK_WINDOW)
set report $::env(SLACK_REPORT)
set_thread_count $::env(THREADS)

# Read the placed design, the slow corner alone and the functional constraints
source [file join [file dirname [info script]] .. flow corner.tcl]
read_db $::env(SLACK_ODB)
read_corner_libraries $platform ss
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
puts "slack by unit: [file tail $::env(SLACK_ODB)] at SS, clk period $::env(CORE_PERIOD) ps, window $window ps"

# Name the unit of an endpoint by its first two levels of hierarchy, or the port
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set levels [split [get_full_name [get_property $pin instance]] .]
  if {[llength $levels] < 3} {
    return [lindex $levels 0]
  }
  return [join [lrange $levels 0 1] .]
}

# Count the endpoints whose setup slack is below the window
set counts {}
set worst {}
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
  set pin [get_property $path endpoint]
  set unit [unit_of $pin]
  if {[string match "port *" $unit]} {
    set unit "ports"
  }
  set slack [get_property $path slack]
  dict incr counts $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  incr total
}

# Write the counts, most first
set channel [open $report w]
puts $channel [format "%-44s %9s %11s" unit endpoints "worst (ps)"]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-44s %9d %11.1f" $unit $count [dict get $worst $unit]]
}
puts $channel [format "%-44s %9d" total $total]
close $channel
puts "slack by unit: $total endpoints below $window ps, written to $report"

# Show the 20 worst endpoints, and the worst paths from and to the ports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
