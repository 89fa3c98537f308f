# Hand-off views

read_db $::env(BUILD_DIR)/final/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)/views
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlist and the constraints behind the tree
write_verilog $out_dir/sibia_nr.v
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc $out_dir/sibia_nr.sdc
puts "views: netlist and constraints written"

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $out_dir/sibia_nr_blocked.lef

# Open the reserved M7 tracks in the obstruction.
# Each opening is the track's wire width plus the wire spacing on either
# side, so that a wire of the top on the track keeps its spacing from the
# block's own M7 on the tracks beside it.
set m7 [[[ord::get_db] getTech] findLayer M7]
set open_half [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  incr index
  if {$index % 3 == 0} {
    lappend reserved $x
  }
}
set rects {}
set from [$die xMin]
foreach x $reserved {
  if {$x - $open_half > $from} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$from / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {($x - $open_half) / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  set from [expr {$x + $open_half}]
}
if {$from < [$die xMax]} {
  lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$from / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# Replace the M7 part of the obstruction, and fail if it is not there
set channel [open $out_dir/sibia_nr_blocked.lef]
set lines [split [read $channel] "\n"]
close $channel
set result {}
set in_obstruction 0
set in_m7 0
set replaced 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    set in_m7 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set in_m7 [expr {[lindex $words 1] eq "M7"}]
    if {$in_m7} {
      lappend result $line {*}$rects
      incr replaced
      continue
    }
  }
  if {!$in_m7} {
    lappend result $line
  }
}
if {$replaced != 1} {
  error "views: found $replaced M7 obstructions in the abstract, expected one"
}
set channel [open $out_dir/sibia_nr.lef w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views: LEF written with [llength $reserved] reserved M7 tracks open, [llength $rects] M7 obstructions"
