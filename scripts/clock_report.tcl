# Clock skew and insertion delay

set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
read_db $build_dir/final/sibia_nr.odb

# Read this corner's libraries, the constraints behind the tree and the extracted wires
source [file join [file dirname [info script]] .. flow corner.tcl]
read_corner_libraries $platform $corner
set tag [string toupper $corner]
read_spef $build_dir/final/sibia_nr.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $build_dir/final/sibia_nr.spef
puts "clock report: timing at $tag"

# Give the rising-edge latency of a clock pin, midway between early and late
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Sum up a set of latencies as count, least, mean, largest and spread
proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0 0]
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $least $mean $most [expr {$most - $least}]]
}

# Find the registers behind the input ports and ahead of the output ports.
# The scan ports are left out: scan_en reaches every flop, and the chains'
# ends are port registers in shift mode only.
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
puts "clock report: [dict size $port_registers] port registers"

set lines {}
lappend lines [format "Clock tree at %s, written by scripts/clock_report.tcl: rising edge, ps, latency midway between early and late, derates included" $tag]
lappend lines [format "%-6s %-16s %6s %8s %8s %8s %8s %9s" Clock Sinks Count Least Mean Largest Spread "Off mean"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]

  # Collect the latencies at registers, port registers and macros
  set registers {}
  set at_ports {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[[[[ord::get_db_block] findInst $cell_name] getMaster] isBlock]} {
      continue
    }
    set value [latency $pin]
    lappend registers $value
    if {[dict exists $port_registers $cell_name]} {
      lappend at_ports $value
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter is_clock] {
      if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend macros [latency $pin]
      }
    }
  }
  lassign [summary $registers] count least mean most spread
  foreach {label values} [list registers $registers "port registers" $at_ports macros $macros] {
    lassign [summary $values] group_count group_least group_mean group_most group_spread
    if {$group_count == 0} {
      continue
    }
    set off [expr {max(abs($group_most - $mean), abs($group_least - $mean))}]
    lappend lines [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $name $label $group_count \
      $group_least $group_mean $group_most $group_spread $off]
  }
  lappend lines [format "%-6s period %.0f ps; port registers within %.1f ps of the registers' mean (5%% of the period is %.1f ps)" \
    $name $period [expr {max(abs([lindex [summary $at_ports] 3] - $mean), abs([lindex [summary $at_ports] 1] - $mean))}] \
    [expr {0.05 * $period}]]
}

# Write the table, then the timer's own skew between joined registers
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "clock report: $line"
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "clock report: written to $report_file"
