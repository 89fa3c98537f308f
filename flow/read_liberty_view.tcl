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

# Take the stated insertion from the model
source [file join [file dirname [info script]] top_budgets.tcl]
set insertion [model_insertion $library_file]
foreach clock {clk pclk} {
  puts [format "read views: %s at %s, clock tree path %s to %s ps at 20 ps slew" $clock $tag \
    [dict get $insertion $clock min] [dict get $insertion $clock max]]
}

# Link a top that holds one block, with the block's own ports
set top_file $work/top_$corner.v
set port_count [write_top $views/sibia_nr.v $top_file]
read_verilog $top_file
link_design top
puts "read views: top with one block linked, $port_count ports"

# Clock the block at its pins at the flow's core period, and apply the
# functional budgets from the model's clock pins, which the drivers drive
top_clocks $::env(CORE_PERIOD)
functional_budgets $insertion [dict create clk [get_pins u_block/clk] pclk [get_pins u_block/pclk]]

# Report the port paths through the model and judge this corner's side
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "read views: %s port paths through the model, setup %.1f ps, hold %.1f ps" $tag $setup $hold]
write_port_table $work/ports_model_$corner.tsv
puts "read views: worst path of each port written to $work/ports_model_$corner.tsv"
set judged [expr {$corner eq "ss" ? $setup : $hold}]
if {$judged < 0} {
  error "read views: the $tag model misses the port budgets"
}
puts "read views: $tag model meets the port budgets"
