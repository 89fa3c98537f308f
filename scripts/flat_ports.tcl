# Port paths timed flat in a top

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(FLAT_CORNER)
set tag [string toupper $corner]
set work $::env(READ_VIEWS_DIR)
set_thread_count $::env(THREADS)
file mkdir $work
foreach file [list $views/sibia_nr.v $views/sibia_nr.spef $views/sibia_nr_$corner.lib $work/ports_model_$corner.tsv] {
  if {![file isfile $file]} {
    error "flat ports: missing $file"
  }
}

# Read this corner's cells and the block's final netlist inside the one-block top
source [file join [file dirname [info script]] .. flow corner.tcl]
source [file join [file dirname [info script]] .. flow top_budgets.tcl]
read_corner_libraries $platform $corner
read_verilog $views/sibia_nr.v
set top_file $work/flat_top_$corner.v
set port_count [write_top $views/sibia_nr.v $top_file]
read_verilog $top_file
link_design top
read_spef -path u_block $views/sibia_nr.spef
puts "flat ports: top with the final netlist and its wires linked at $tag, $port_count ports"

# Find the first cell on each driven clock net inside the block
set references {}
foreach clock {clk pclk} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets u_block/$clock]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    error "flat ports: the $clock pin drives [llength $loads] cells, one expected"
  }
  dict set references $clock $loads
  puts "flat ports: $clock pin drives [get_full_name $loads]"
}

# Clock the top's registers from there plus the insertion that the model states
set insertion [model_insertion $views/sibia_nr_$corner.lib]
top_clocks $::env(CORE_PERIOD)
functional_budgets $insertion $references

# Derate the memories by 10% as the block's constraints do
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
foreach clock {clk pclk} {
  set pin [dict get $references $clock]
  puts [format "flat ports: %s at %s, driven net reached at %.2f to %.2f ps, insertion stated %s to %s ps" $clock $tag \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [dict get $insertion $clock min] [dict get $insertion $clock max]]
}

# Write every port's worst paths, then set them beside the model's
check_setup -verbose
write_port_table $work/ports_flat_$corner.tsv
puts "flat ports: worst path of each port written to $work/ports_flat_$corner.tsv"

# Read one port table into a dictionary of port and side
proc read_port_table {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines 0] ne [join {port side slack launch data capture endpoint} "\t"]} {
    error "flat ports: $file has no port table header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "flat ports: unreadable line in $file: $line"
    }
    dict set rows "[lindex $fields 0] [lindex $fields 1]" $fields
  }
  return $rows
}

set flat [read_port_table $work/ports_flat_$corner.tsv]
set model [read_port_table $work/ports_model_$corner.tsv]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
  error "flat ports: the model and flat tables time different ports"
}
set report_file $work/ports_$corner.rpt
set channel [open $report_file w]
puts $channel "Port paths at $tag, model read back against flat timing, written by scripts/flat_ports.tcl, ps"
puts $channel [format "%-20s %-5s %9s %9s %7s  %9s %9s %9s  %9s %9s %9s" Port Check Model Flat Differ \
  "Launch m" "Data m" "Capture m" "Launch f" "Data f" "Capture f"]
set largest {all 0.0 "input hold" 0.0 "output setup" 0.0}
set worst_port {all - "input hold" - "output setup" -}
foreach key [lsort -dictionary [dict keys $flat]] {
  lassign [dict get $model $key] port side model_slack model_launch model_data model_capture
  lassign [dict get $flat $key] - - flat_slack flat_launch flat_data flat_capture
  set differ [expr {$model_slack - $flat_slack}]
  set direction [get_property [get_ports $port] direction]
  set groups [list all]
  if {$direction eq "input" && $side eq "hold"} {
    lappend groups "input hold"
  } elseif {$direction eq "output" && $side eq "setup"} {
    lappend groups "output setup"
  }
  foreach group $groups {
    if {abs($differ) > abs([dict get $largest $group])} {
      dict set largest $group $differ
      dict set worst_port $group $key
    }
  }
  puts $channel [format "%-20s %-5s %9.2f %9.2f %+7.2f  %9.2f %9.2f %9.2f  %9.2f %9.2f %9.2f" $port $side \
    $model_slack $flat_slack $differ $model_launch $model_data $model_capture $flat_launch $flat_data $flat_capture]
}
close $channel
puts [format "flat ports: %s, %d port checks, the model differs from flat timing by %+.2f ps at most (%s)" \
  $tag [dict size $flat] [dict get $largest all] [dict get $worst_port all]]
foreach group {"input hold" "output setup"} {
  puts [format "flat ports: %s, worst %s of each port, the model differs by %+.2f ps at most (%s)" \
    $tag $group [dict get $largest $group] [dict get $worst_port $group]]
}
puts "flat ports: written to $report_file"

# Show the five worst APB input holds in full
set apb_holds {}
dict for {key fields} $flat {
  if {[string match "apb_* hold" $key] && [get_property [get_ports [lindex $fields 0]] direction] eq "input"} {
    lappend apb_holds $fields
  }
}
foreach fields [lrange [lsort -real -index 2 $apb_holds] 0 4] {
  report_checks -from [get_ports [lindex $fields 0]] -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2
}
