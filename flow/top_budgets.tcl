# One-block top and its port budgets

# Take the clock tree paths of the clock pins at 20 ps of input slew, the
# fourth entry of their tables, from a model's text
proc model_insertion {library_file} {
  set channel [open $library_file]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach clock {clk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $side]
      if {![regexp $pattern $pin_text -> values]} {
        error "top budgets: no ${side}_clock_tree_path on $clock in $library_file"
      }
      dict set insertion $clock $side [lindex [split $values ,] 3]
    }
  }
  return $insertion
}

# Write a top that holds one block, with the block's own ports
proc write_top {netlist top_file} {
  set channel [open $netlist]
  set declarations {}
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    } elseif {[llength $ports] > 0 && ![regexp {^\s*(wire|$)} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "top budgets: no ports read from $netlist"
  }
  set connections [lmap name $ports { format "    .%s(%s)" $name $name }]
  set channel [open $top_file w]
  puts $channel "module top ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  sibia_nr u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  return [llength $ports]
}

# Clock the top at the core period, with a driver on every input, the clocks
# included, a load on every output and the top's own 5% derates. The model's
# setup and hold arcs hold the block's derates already, but its delay arcs
# from the clock pin to the outputs do not, so the top's derates must reach them.
proc top_clocks {period} {
  create_clock -name clk -period $period [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 27 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Apply one budget. The top's registers are clocked from the driven clock net,
# the reference pin, one insertion delay later, as the port budgets assume.
# Setup takes the later insertion for inputs and the earlier for outputs, and
# hold the reverse.
proc budget {insertion clock reference share input_ports output_ports} {
  set early [dict get $insertion $clock min]
  set late [dict get $insertion $clock max]
  set edge [list -clock $clock -reference_pin $reference]
  if {[llength $input_ports]} {
    set_input_delay {*}$edge -max [expr {$late + $share}] [get_ports $input_ports]
    set_input_delay {*}$edge -min $early [get_ports $input_ports]
  }
  if {[llength $output_ports]} {
    set_output_delay {*}$edge -max [expr {$share - $early}] [get_ports $output_ports]
    set_output_delay {*}$edge -min [expr {-$late}] [get_ports $output_ports]
  }
}

# Apply the functional budgets of the block's constraints, with a reference
# pin on the driven net of each clock
proc functional_budgets {insertion references} {
  # Drop scan_en, which the functional mode holds at 0
  set_false_path -from [get_ports scan_en]

  set clk [dict get $references clk]
  set pclk [dict get $references pclk]
  budget $insertion clk $clk 364 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser} {s_axis_tready}
  budget $insertion clk $clk 409 {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}
  budget $insertion pclk $pclk 2500 {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  budget $insertion clk $clk 364 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n} {scan_out[*]}
  budget $insertion pclk $pclk 364 {scan_in[7] presetn} {}
}

# Write the worst hold and setup of every timed port, and the launch, data and
# capture terms of each worst path, as a table
proc write_port_table {table_file} {
  set channel [open $table_file w]
  puts $channel [join {port side slack launch data capture endpoint} "\t"]
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match scan_* $name]} {
      continue
    }
    set direction [get_property $port direction]
    foreach side {min max} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      set slack [get_property $path slack]
      set capture [expr {$side eq "min" ? $arrival - $slack : $arrival + $slack}]
      puts $channel [join [list $name [expr {$side eq "min" ? "hold" : "setup"}] [format %.2f $slack] \
        [format %.2f $launch] [format %.2f [expr {$arrival - $launch}]] [format %.2f $capture] \
        [get_full_name [get_property $path endpoint]]] "\t"]
    }
  }
  close $channel
}
