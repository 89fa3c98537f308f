# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design sibia_nr

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Take a frozen cell area in place of the netlist's once the outline is fixed
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
  set cell_area $::env(OUTLINE_CELL_AREA)
  puts "floorplan: outline sized for $cell_area um2 of cells"
}

# Size the die at 1.5 by 1 for 46% over the core
set utilization 0.46
set aspect 1.5
set margin_x 1.728
set margin_y 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

# Snap the height to rows and M4 tracks, the width to sites and M7 tracks
set height [expr {round($height / 2.16) * 2.16}]
set width [expr {round($aspect * $height / 1.728) * 1.728}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$width - $margin_x}]
set core_y1 [expr {$height - $margin_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% utilization" \
  $width $height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Find the instances of a macro master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Read a macro master's width or height in um
proc master_size {master_name side} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master get$side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Put a macro's lower left corner on the row and M4 grid
proc place_on_grid {name x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %-40s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
}

# Place the input banks down the west edge, pins east, in two stacked pairs
set input_banks [macros_of fakeram7_128x64]
set bank_height [master_size fakeram7_128x64 Height]
if {[llength $input_banks] != 4} {
  error "floorplan: expected 4 fakeram7_128x64, found [llength $input_banks]"
}
lassign $input_banks in0 in1 in2 in3

# Leave one macro grid step between the banks of a pair. Abutting, the upper
# bank's lowest pin lies one M4 track above the lower bank's obstruction, and
# no wire can reach it without a spacing violation.
set stack_gap 2.16
place_on_grid $in0 $core_x0 [expr {$core_y1 - $bank_height}] MY
place_on_grid $in1 $core_x0 [expr {$core_y1 - 2 * $bank_height - $stack_gap}] MY
place_on_grid $in2 $core_x0 [expr {$core_y0 + $bank_height + $stack_gap}] MY
place_on_grid $in3 $core_x0 $core_y0 MY

# Tell the two stacks apart by name
set stacks [macros_of fakeram7_64x256]
set forward_stack [lsearch -inline -regexp -nocase $stacks {forward|fwd}]
set filtered_stack [lsearch -inline -regexp -nocase $stacks {filter|flt}]
if {[llength $stacks] != 2 || $forward_stack eq "" || $filtered_stack eq ""} {
  error "floorplan: cannot tell the forward and filtered stacks apart in {$stacks}"
}

# Face the stacks' pins at each other across the group stage, mid height
set stack_height [master_size fakeram7_64x256 Height]
set stack_y [expr {$core_y0 + ($core_height - $stack_height) / 2}]
place_on_grid $forward_stack [expr {$core_x0 + 0.30 * $core_width}] $stack_y MY
place_on_grid $filtered_stack [expr {$core_x0 + 0.66 * $core_width}] $stack_y R0

# Place the aggregation banks at the east corners, pins west, with a tapped channel between columns
set agg_banks [macros_of fakeregfile_128x64]
if {[llength $agg_banks] != 4} {
  error "floorplan: expected 4 fakeregfile_128x64, found [llength $agg_banks]"
}
set agg_width [master_size fakeregfile_128x64 Width]
set agg_height [master_size fakeregfile_128x64 Height]
set agg_channel 18.36
set agg_east_x [expr {$core_x1 - $agg_width}]
set agg_west_x [expr {$agg_east_x - $agg_channel - $agg_width}]
lassign $agg_banks ag0 ag1 ag2 ag3
place_on_grid $ag0 $agg_west_x [expr {$core_y1 - $agg_height}] R0
place_on_grid $ag1 $agg_east_x [expr {$core_y1 - $agg_height}] R0
place_on_grid $ag2 $agg_west_x $core_y0 R0
place_on_grid $ag3 $agg_east_x $core_y0 R0

# Read back the edges that the pin regions follow
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set input_channel [list [lindex [macro_box $in2] 3] [lindex [macro_box $in1] 1]]
set output_channel [list [lindex [macro_box $ag3] 3] [lindex [macro_box $ag1] 1]]
set group_stage [list [lindex [macro_box $forward_stack] 2] [lindex [macro_box $filtered_stack] 0]]

# Read the signal pins of the released abstract: name, layer and rectangle
proc released_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set name ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set use ""
        set layer ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne "" && $use eq "SIGNAL"} {
          dict set pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  return $pins
}

# Check that the released pins of an interface lie on its edge, inside its span
proc check_edge {pins pattern edge span width height} {
  set count 0
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    lassign [dict get $pins $name] layer x0 y0 x1 y1
    switch -- $edge {
      left { set on [expr {$x0 == 0}]; set along [expr {($y0 + $y1) / 2}] }
      right { set on [expr {abs($x1 - $width) < 1e-6}]; set along [expr {($y0 + $y1) / 2}] }
      bottom { set on [expr {$y0 == 0}]; set along [expr {($x0 + $x1) / 2}] }
      top { set on [expr {abs($y1 - $height) < 1e-6}]; set along [expr {($x0 + $x1) / 2}] }
    }
    if {!$on || $along < [lindex $span 0] || $along > [lindex $span 1]} {
      error "floorplan: released pin $name lies off the $edge edge span $span"
    }
    incr count
  }
  puts [format "floorplan: %3d pins %-24s on the %s edge, %.3f to %.3f um" $count $pattern $edge {*}$span]
}

# Place every pin where the released abstract has it.
# The pin placer first spread each interface over its edge span below; the
# top has routed to those pins since, so they are frozen and read back from
# the released LEF, and each is checked against its span.
set pins [released_pins [file join [file dirname [info script]] .. views sibia_nr.lef]]
if {[dict size $pins] != [llength [get_ports *]]} {
  error "floorplan: [dict size $pins] released signal pins for [llength [get_ports *]] ports"
}
check_edge $pins s_axis_* left $input_channel $width $height
check_edge $pins m_axis_* right $output_channel $width $height
check_edge $pins {apb_* pclk presetn} bottom $group_stage $width $height
check_edge $pins {clk rst_n scan_*} top $group_stage $width $height
foreach port [get_ports *] {
  set name [get_name $port]
  lassign [dict get $pins $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "floorplan: [dict size $pins] pins placed as released"

# Block every third M7 track, counted from the west edge, for the top's buses
set m7 [[$db getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set index 0
foreach x [$m7_grid getGridX] {
  incr index
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 \
      [expr {$x + $half_width}] [expr {round($height * $dbu)}]
    incr reserved
  }
}
puts "floorplan: $reserved M7 tracks blocked of $index"

# Insert taps, cutting rows 2 um clear of the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Write the floorplan
set out_dir $::env(BUILD_DIR)/floorplan
file mkdir $out_dir
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
puts "floorplan: written to $out_dir"
