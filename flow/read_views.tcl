# Hand-off views read back

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set failures 0

# Count a finding that a top could not use
proc fail {message} {
  global failures
  puts "read views: FAIL $message"
  incr failures
}

# Read the kit's technology, cells and memories, then the block's abstract
source [file join [file dirname [info script]] kit_views.tcl]
read_lef $views/sibia_nr.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster sibia_nr]
if {$master eq "NULL"} {
  error "read views: the LEF holds no macro sibia_nr"
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "read views: LEF macro sibia_nr, class %s, %.3f by %.3f um" [$master getType] $width $height]

# Sort the pins by supply, edge and layer
set counts {}
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge inside
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= [$master getWidth]} {
        set edge east
      } elseif {[$box yMin] <= 0} {
        set edge south
      } elseif {[$box yMax] >= [$master getHeight]} {
        set edge north
      }
      dict incr counts "$kind $layer $edge"
    }
  }
}
dict for {key count} $counts {
  puts "read views: pin shapes $key: $count"
}
puts "read views: [llength [$master getMTerms]] pins"

# Count the obstructions by layer
set obstructions {}
set m7_boxes {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  if {$layer eq "M7"} {
    lappend m7_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
dict for {layer count} $obstructions {
  puts "read views: obstruction $layer: $count rectangles"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
  }
}

# Find the openings between the M7 obstructions, each of which must span the
# whole height and stand three M7 pitches from the next
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set m7_boxes [lsort -integer -index 0 $m7_boxes]
set openings {}
set previous_end 0
foreach box $m7_boxes {
  lassign $box x_min x_max y_min y_max
  if {$y_min > 0 || $y_max < [$master getHeight]} {
    fail "an M7 obstruction does not span the block's height"
  }
  if {$x_min > $previous_end} {
    lappend openings [list $previous_end $x_min]
  }
  set previous_end $x_max
}
if {$previous_end < [$master getWidth]} {
  lappend openings [list $previous_end [$master getWidth]]
}
set steps {}
set widths {}
set previous_centre ""
foreach opening $openings {
  lassign $opening from to
  dict incr widths [expr {$to - $from}]
  set centre [expr {($from + $to) / 2}]
  if {$previous_centre ne ""} {
    dict incr steps [expr {$centre - $previous_centre}]
  }
  set previous_centre $centre
}
puts [format "read views: %d M7 openings, widths %s, centre steps %s (nm), M7 pitch %d nm" \
  [llength $openings] [dict keys $widths] [dict keys $steps] $pitch]
if {[dict keys $steps] ne [list [expr {3 * $pitch}]]} {
  fail "M7 openings are not every third track"
}
set first [expr {([lindex $openings 0 0] + [lindex $openings 0 1]) / 2.0 / $dbu}]
puts [format "read views: first M7 opening centred %.3f um from the west edge" $first]

# Link the netlist against the kit's cells and the memories
read_verilog $views/sibia_nr.v
link_design sibia_nr
set block [ord::get_db_block]
set instances 0
set macros 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "read views: netlist linked, $instances instances, $macros memories, [llength [$block getNets]] nets"

# Read the SS libraries, the SPEF on the netlist and the constraints
source [file join [file dirname [info script]] corner.tcl]
read_corner_libraries $platform ss
read_spef $views/sibia_nr.spef
set ::clock_tree_built 1
read_sdc $views/sibia_nr.sdc
report_parasitic_annotation -report_unannotated
puts "read views: SDC read, clocks [lmap clock [all_clocks] { get_full_name $clock }]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$failures > 0} {
  error "read views: $failures findings"
}
puts "read views: LEF, netlist, SPEF and SDC read back"
