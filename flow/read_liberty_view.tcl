# Liberty view read back at one corner

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set work $::env(READ_VIEWS_DIR)
file mkdir $work

# Read the kit's cells for the port drivers, then the block's model alone
source [file join [file dirname [info script]] corner.tcl]
read_corner_libraries $platform $corner
set library_file $views/sibia_nr_$corner.lib
read_liberty $library_file
set cell [get_lib_cells sibia_nr_$corner/sibia_nr]
puts "read views: $tag model read, cell [get_full_name $cell]"

# Take the clock tree paths of the clock pins at 20 ps of input slew, the
# third entry of their tables, from the model's text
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
      error "read views: no ${side}_clock_tree_path on $clock in $library_file"
    }
    dict set insertion $clock $side [lindex [split $values ,] 3]
  }
  puts [format "read views: %s at %s, clock tree path %s to %s ps at 20 ps slew" $clock $tag \
    [dict get $insertion $clock min] [dict get $insertion $clock max]]
}

# Write a top that holds one block, with the block's own ports
set channel [open $views/sibia_nr.v]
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
set connections [lmap name $ports { format "    .%s(%s)" $name $name }]
set top_file $work/top_$corner.v
set channel [open $top_file w]
puts $channel "module top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  sibia_nr u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design top
puts "read views: top with one block linked, [llength $ports] ports"

# Clock the block at its pins at the flow's core period, and let the top's
# registers see each clock one insertion delay later, as the port budgets
# assume. Setup takes the later insertion for inputs and the earlier for
# outputs, and hold the reverse.
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Apply one budget: a clock, the outside share and the ports
proc budget {clock share input_ports output_ports} {
  global insertion
  set early [dict get $insertion $clock min]
  set late [dict get $insertion $clock max]
  if {[llength $input_ports]} {
    set_input_delay -clock $clock -max [expr {$late + $share}] [get_ports $input_ports]
    set_input_delay -clock $clock -min $early [get_ports $input_ports]
  }
  if {[llength $output_ports]} {
    set_output_delay -clock $clock -max [expr {$share - $early}] [get_ports $output_ports]
    set_output_delay -clock $clock -min [expr {-$late}] [get_ports $output_ports]
  }
}

# Drop scan_en, which the functional mode holds at 0. Case analysis on a pin
# of the model would not reach the arcs behind it.
set_false_path -from [get_ports scan_en]

# Apply the functional budgets of the block's constraints
budget clk 364 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser} {s_axis_tready}
budget clk 409 {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}
budget pclk 2500 {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
budget clk 364 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n} {scan_out[*]}
budget pclk 364 {scan_in[7] presetn} {}

# Report the port paths through the model and judge this corner's side
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "read views: %s port paths through the model, setup %.1f ps, hold %.1f ps" $tag $setup $hold]
set judged [expr {$corner eq "ss" ? $setup : $hold}]
if {$judged < 0} {
  error "read views: the $tag model misses the port budgets"
}
puts "read views: $tag model meets the port budgets"
