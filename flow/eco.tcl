# Timing repair on the routed design

set route_dir $::env(BUILD_DIR)/route
set out_dir $::env(BUILD_DIR)/eco
set spef $out_dir/routed.spef
file mkdir $out_dir

# Sum the misses that the judgement of the routed design found at each corner
set misses {}
foreach corner {ss ff} {
  set channel [open $out_dir/routed_$corner.tsv]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] tag check worst count
    if {![string is integer -strict $count]} {
      error "eco: unreadable line in routed_$corner.tsv: $line"
    }
    dict incr misses $check $count
  }
  close $channel
}
foreach check {setup hold slew capacitance fanout} {
  if {![dict exists $misses $check]} {
    error "eco: no $check figure in the judgement of the routed design"
  }
}
set total [tcl::mathop::+ {*}[dict values $misses]]
puts "eco: misses in the routed design: $misses"

# Pass the routed design on untouched when nothing fails
if {$total == 0} {
  # The make rule dates the copies after the stage
  foreach suffix {odb def v} {
    file copy -force $route_dir/sibia_nr.$suffix $out_dir/sibia_nr.$suffix
  }
  set channel [open $out_dir/changes.txt w]
  puts $channel "unchanged"
  close $channel
  puts "eco: no setup, hold, slew, capacitance or fanout miss at SS or FF, so the routed design goes on unchanged"
  exit
}

read_db $route_dir/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold_edge.tcl]
set block [ord::get_db_block]

# Read the extracted wires at both corners, the constraints behind the tree with an
# ideal edge at the data pins for hold, and the wires again
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_hold_edge_constraints $::env(SDC_FUNC) $out_dir
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_stage "eco: before"

# Give each net a signature of its pins, to find the nets that repair rewires
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take the fillers out, and record every cell's master, place and status
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [net_signatures $block]

# Repair only what missed, on the routed design.
# The margins of 2 ps cover the two corners that this session loads together,
# where the port budgets' reference register can differ from the one that each
# corner alone picks.
global_route -start_incremental
if {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0} {
  puts "eco: repairing slew, capacitance and fanout"
  repair_design
}
if {[dict get $misses setup] > 0} {
  puts "eco: repairing setup"
  repair_timing -setup -setup_margin 2
}
if {[dict get $misses hold] > 0} {
  puts "eco: repairing hold"
  repair_timing -hold -hold_margin 2
}

# Legalize only the new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# List what repair changed
set inserted {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend inserted $name
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  } elseif {[$inst getLocation] ne $location} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Unroute every net whose pins changed or whose cells moved or changed size
set nets_after [net_signatures $block]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $inserted $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells inserted, %d resized, %d moved, %d removed, %d nets to route again" \
  [llength $inserted] [llength $resized] [llength $moved] [llength $removed] [dict size $touched]]

# Route the changed nets, globally and then in detail
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Stop on any violation that the router left
set channel [open $out_dir/violations.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  error "eco: $markers router violations, listed in $out_dir/violations.rpt"
}

# Fill the rows again and check the result
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "eco: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"

# Write the list of changes and the repaired design
set channel [open $out_dir/changes.txt w]
foreach {kind names} [list inserted $inserted resized $resized moved $moved removed $removed] {
  foreach name $names {
    puts $channel "$kind\t$name"
  }
}
close $channel
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "eco: written to $out_dir"
