# Scan order along the clock tree

read_db $::env(BUILD_DIR)/cts/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] chain_map.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_chain 7
set out_dir $::env(BUILD_DIR)/order
file mkdir $out_dir

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Order the flops of one leaf as a serpentine.
# The band count suits the leaf's spread, about the square root of a third of
# its flops for a square leaf. Of the four ways to start (north or south, west
# or east), the one whose first flop lies nearest the chain's last flop is kept.
proc leaf_order {flops cursor} {
  set cells [lmap inst $flops {concat [list $inst] [center $inst]}]
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set bands [expr {max(1, round(sqrt([llength $cells] * $height / (3.0 * $width))))}]
  set best ""
  set best_distance 0
  foreach vertical {-decreasing -increasing} {
    set sorted [lsort -integer $vertical -index 2 $cells]
    set start [lindex $sorted 0 2]
    set banded [dict create]
    foreach cell $sorted {
      dict lappend banded [expr {min($bands - 1, abs([lindex $cell 2] - $start) * $bands / $height)}] $cell
    }
    foreach first {-increasing -decreasing} {
      set order {}
      set turn [expr {$first eq "-increasing" ? "-decreasing" : "-increasing"}]
      foreach index [lsort -integer [dict keys $banded]] {
        set horizontal [expr {$index % 2 ? $turn : $first}]
        lappend order {*}[lsort -integer $horizontal -index 1 [dict get $banded $index]]
      }
      set gap [distance $cursor [lrange [lindex $order 0] 1 2]]
      if {$best eq "" || $gap < $best_distance} {
        set best $order
        set best_distance $gap
      }
    }
  }
  return [lmap cell $best {lindex $cell 0}]
}

# Walk a clock net depth first through tree buffers and clock gates.
# The flops on a net form one leaf. A node's leaf and subtrees are taken
# nearest first from where the order stands, so consecutive leaves share the
# longest part of the clock path and the scan wires stay short.
proc visit {net} {
  global sequence leaf_of leaves cursor
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list child [center $inst] [$output getNet]]
        }
      }
    }
  }
  set items $children
  if {[llength $flops]} {
    set x 0
    set y 0
    foreach inst $flops {
      lassign [center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend items [list leaf [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]] $flops]
  }
  while {[llength $items]} {
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach item $items {
      set gap [distance $cursor [lindex $item 1]]
      if {$nearest_distance < 0 || $gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
      incr index
    }
    lassign [lindex $items $nearest] kind location payload
    set items [lreplace $items $nearest $nearest]
    if {$kind eq "child"} {
      visit $payload
      continue
    }
    set leaf [llength $leaves]
    lappend leaves [$net getName]
    foreach inst [leaf_order $payload $cursor] {
      lappend sequence $inst
      dict set leaf_of $inst $leaf
      set cursor [center $inst]
    }
  }
}

# Read the chains that the stitch stage left
set stitched {}
set channel [open $::env(BUILD_DIR)/stitch/chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> chain position kind clock name]} {
    dict lappend stitched $chain $name
  }
}
close $channel
if {[dict size $stitched] != $chain_count} {
  error "order: the stitch stage's chain map holds [dict size $stitched] chains, $chain_count expected"
}

# Find each flop by the name that the chain map gives
set flop_by_name {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set lockup [$block findInst scan_lockup]
if {$lockup eq "NULL"} {
  error "order: no scan_lockup latch"
}
dict set flop_by_name scan_lockup $lockup
puts "order: [expr {[dict size $flop_by_name] - 1}] scan flops"

# Walk the trees of both clocks
foreach clock {clk pclk} {
  set sequence {}
  set leaf_of {}
  set leaves {}
  set pin [[$block findBTerm $clock] getBBox]
  set cursor [list [$pin xMin] [$pin yMin]]
  visit [[$block findBTerm $clock] getNet]
  set order_of($clock) $sequence
  set leaf_of_clock($clock) $leaf_of
  set leaves_of($clock) $leaves
  puts "order: $clock tree visited, [llength $leaves] leaves, [llength $sequence] scan flops"
}
set flop_count [expr {[llength $order_of(clk)] + [llength $order_of(pclk)]}]
if {$flop_count != [dict size $flop_by_name] - 1} {
  error "order: the trees reach $flop_count scan flops of [expr {[dict size $flop_by_name] - 1}]"
}

# Take each leaf's clock arrival at its first flop, and the mean over the clk flops
set arrivals {}
set total 0.0
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $flop_by_name $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals [dict get $flop_by_name $name] $arrival
  set total [expr {$total + $arrival}]
}
set mean_arrival [expr {$total / max(1, [dict size $arrivals])}]
puts [format "order: mean clk arrival %.1f ps over %d flops" $mean_arrival [dict size $arrivals]]

# Size the chains to within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Cut the clk order into the chains.
# Each chain but the lockup chain is turned to start on the leaf, within its
# share, whose arrival is nearest the mean, weighed with the distance to its
# scan_in pin at 1 ps for every 50 um. The port then sees a typical clock.
set first 0
set leaf_of $leaf_of_clock(clk)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $lockup_chain} {
    set length [expr {$length - [llength $order_of(pclk)]}]
  }
  set share [lrange $order_of(clk) $first [expr {$first + $length - 1}]]
  incr first $length
  if {$chain == $lockup_chain} {
    set order($chain) [concat $order_of(pclk) [list $lockup] $share]
    continue
  }
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set pin_point [list [$pin xMin] [$pin yMin]]
  set start 0
  set start_cost -1
  set previous -1
  set position 0
  foreach inst $share {
    set leaf [dict get $leaf_of $inst]
    if {$leaf != $previous && [dict exists $arrivals $inst]} {
      set cost [expr {abs([dict get $arrivals $inst] - $mean_arrival)
                      + 0.02 * [distance $pin_point [center $inst]] / $dbu}]
      if {$start_cost < 0 || $cost < $start_cost} {
        set start $position
        set start_cost $cost
      }
    }
    set previous $leaf
    incr position
  }
  set order($chain) [concat [lrange $share $start end] [lrange $share 0 [expr {$start - 1}]]]
  puts [format "order: chain %d starts on %s, clk arrival %.1f ps" $chain \
    [[lindex $order($chain) 0] getName] [dict get $arrivals [lindex $order($chain) 0]]]
}

# Keep a synchronizer's first stage off a chain end and off the lockup input
# Its output must feed only the second stage, so swap it one place back.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ends [list [expr {[llength $order($chain)] - 1}]]
  if {$chain == $lockup_chain} {
    lappend ends [expr {[lsearch -exact $order($chain) $lockup] - 1}]
  }
  foreach end $ends {
    if {[string match *_sync.meta* [[lindex $order($chain) $end] getName]]} {
      set previous [lindex $order($chain) [expr {$end - 1}]]
      lset order($chain) [expr {$end - 1}] [lindex $order($chain) $end]
      lset order($chain) $end $previous
      puts "order: chain $chain no longer ends on [[lindex $order($chain) [expr {$end - 1}]] getName]"
    }
  }
}

# Measure a chain order: scan wire length from pin to pin through every flop,
# and the links whose two flops hang on one leaf
proc measure {chains_var} {
  global block chain_count dbu
  upvar $chains_var chains
  set length 0
  set same 0
  set links 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set point [list [$pin xMin] [$pin yMin]]
    set net ""
    foreach inst $chains($chain) {
      incr length [distance $point [center $inst]]
      set point [center $inst]
      set clock [[$inst findITerm CLK] getNet]
      if {$net ne ""} {
        incr links
        incr same [expr {$clock eq $net}]
      }
      set net $clock
    }
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    incr length [distance $point [list [$pin xMin] [$pin yMin]]]
  }
  return [list [expr {$length / double($dbu)}] $same $links]
}
dict for {chain names} $stitched {
  set before($chain) [lmap name $names {dict get $flop_by_name $name}]
}
lassign [measure before] length_before same_before links
lassign [measure order] length_after same_after links
puts [format "order: scan wire length %.0f um before, %.0f um after (pin to pin through every flop)" \
  $length_before $length_after]
puts [format "order: %d of %d links on one leaf before, %d after" $same_before $links $same_after]

# Find each chain's head net behind the scan_in port buffer, and the pin that feeds scan_out
proc port_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
}
set protected {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [port_buffer [lindex $loads 0]] ne ""} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend protected [[lindex $loads 0] getInst]
  }
  set head($chain) $net
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || [port_buffer $driver] eq ""} {
    error "order: scan_out\[$chain\] has no port buffer"
  }
  set tail($chain) [[$driver getInst] findITerm A]
}

# Take every scan input off its net
set old_nets {}
foreach name [dict keys $flop_by_name] {
  set inst [dict get $flop_by_name $name]
  set iterm [$inst findITerm [expr {$inst eq $lockup ? "D" : "SI"}]]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  $iterm disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend old_nets [[$tail($chain) getNet] getName]
  $tail($chain) disconnect
}

# Remove the buffers that now drive nothing, back to a net with other loads
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [unloaded $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $inst in $protected} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "order: $removed scan wire buffers removed"

# Stitch each chain in its new order
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $head($chain)
  foreach inst $order($chain) {
    if {$inst eq $lockup} {
      [$lockup findITerm D] connect $net
      set net [[$lockup findITerm Q] getNet]
      continue
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail($chain) connect $net
}

# Move the lockup latch beside the last pclk flop
set last_pclk [lindex $order($lockup_chain) [expr {[lsearch -exact $order($lockup_chain) $lockup] - 1}]]
$lockup setLocation {*}[$last_pclk getLocation]
$lockup setPlacementStatus PLACED

# Check the order: every scan flop once, lengths within one flop, no flop on itself
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lsearch -all -inline -not -exact $order($chain) $lockup]
  lappend chains $flops
  puts "order: chain $chain has [llength $flops] flops, [llength [lsearch -all -not -exact $before($chain) $lockup]] before"
}
check_chain_balance order $chains $flop_count
foreach inst [dict values $flop_by_name] {
  if {$inst ne $lockup && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "order: [$inst getName] loops SI to its own output"
  }
}

# Repair the new scan wires and the setup paths whose flops now drive them, then legalize
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Report setup at SS and the tree after the new order
estimate_parasitics -placement
report_stage "order"
report_checks -path_delay max -corner ss -group_path_count 5 -format end
check_constrained $out_dir/unconstrained.rpt
check_macros
check_supplies

# Write the chain map
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries {}
  foreach inst $order($chain) {
    if {$inst eq $lockup} {
      lappend entries {lockup pclk scan_lockup}
    } else {
      set clock [expr {[lsearch -exact $order_of(pclk) $inst] >= 0 ? "pclk" : "clk"}]
      lappend entries [list flop $clock [$inst getName]]
    }
  }
  lappend chains $entries
}
write_chain_map $out_dir/chains.txt flow/scan_order.tcl $chains

# Write the reordered design
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "order: written to $out_dir"
