# Clock tree

read_db $::env(BUILD_DIR)/stitch/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints with ideal clocks
read_sdc_strict $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port that switches, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Take the macros' clock pins off their nets for now.
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers; they are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -of_objects $cell -filter is_clock] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

# Put each pclk synchronizer's first stage beside its second.
# Placement draws a first stage towards the core logic that drives it, and the
# core reset's synchronizer then sat 117 um from the APB registers, which
# pulled pclk's root buffer and the pin's wire with it. The crossing into the
# first stage is bounded at one core period, so the long wire belongs there.
set pclk_net [[$block findBTerm pclk] getNet]
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
    if {[[$inst findITerm CLK] getNet] eq $pclk_net} {
      dict set first_stages $prefix $inst
    }
  } elseif {[regexp {^(.*)\.(q|reset)\$} [$inst getName] -> prefix]} {
    dict set second_stages $prefix $inst
  }
}
set moved 0
dict for {prefix first} $first_stages {
  if {![dict exists $second_stages $prefix]} {
    error "cts: no second stage for [$first getName]"
  }
  set second [dict get $second_stages $prefix]
  lassign [$second getLocation] x y
  $first setLocation $x [expr {$y + [[$second getMaster] getHeight]}]
  incr moved
}
puts "cts: $moved pclk synchronizer first stages beside their second"

# Size the clock gates of small register groups to drive them directly.
# The 128 gates of the shrink tables clock 8 or 12 registers each; as ICGx1
# each needs a buffer below it, and their branches in the south-east corner
# are the tree's deepest.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers <= 16} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "cts: $sized clock gates of 16 registers or fewer sized to ICGx4"

# Put each clock gate at the centre of the registers that it clocks
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
  $inst setLocation [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]
}
detailed_placement

# Build one balanced tree per clock from BUFx12 cells, skew bounded.
# The tree is built without regard to the data paths: the short shift paths
# between the chains' flops otherwise draw it into delaying whole branches
# and copying clock gates, which doubled its depth.
set tree_buffer BUFx12f_ASAP7_75t_L
puts "cts: building the clock trees"
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer BUFx12_ASAP7_75t_L] \
  -max_skew 35 -no_timing -no_gate_clones
repair_clock_nets

# Find the nets of a tree that drive registers other than clock gates, below a given net
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on a buffer of its own, beside the nearest leaf
# buffer of the register tree and driven from the same net, so that the
# macro is clocked at the registers' depth.
set leaves {}
foreach {iterm net_name} $macro_clock_pins {
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_nets [$block findNet $net_name]]
  }
}
set index 0
foreach {iterm net_name} $macro_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaves $net_name] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of the $net_name tree for [$inst getName]"
  }
  set leaf_buffer [$nearest getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # Put the buffer just outside the macro's pin edge
  set box [$inst getBBox]
  set halo [expr {round(2.5 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [[$leaf_buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_macro_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on %s, beside %s (%.1f um)" [$inst getName] [[$iterm getMTerm] getName] \
    [$parent getName] [$leaf_buffer getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Time the ports against the tree's mean arrival from now on
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement
report_stage "cts: built"
report_clocks "cts: built"

# Repair setup and legalize.
# Hold is repaired two stages on, once the scan chains follow the tree.
puts "cts: repairing setup"
repair_timing -setup
detailed_placement
check_placement -verbose

# Report the repaired tree and paths
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_stage cts
report_clocks cts

# Write the database
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "cts: written to $out_dir"
