# Scan chain stitching

read_db $::env(BUILD_DIR)/place/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] chain_map.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set lockup_chain 7

# Name the clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {[info exists clock_ports($name)]} {
    return $clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
        break
      }
    }
  }
  set clock_ports($name) $port
  return $port
}

# Order cells in bands of rows, turning at each band end
# Each cell is a list of name, x and y, and the direction is down or up.
proc serpentine {cells band direction} {
  if {[llength $cells] == 0} {
    return {}
  }
  if {$direction eq "down"} {
    set cells [lsort -integer -decreasing -index 2 $cells]
  } else {
    set cells [lsort -integer -increasing -index 2 $cells]
  }
  set start [lindex $cells 0 2]
  set bands [dict create]
  foreach cell $cells {
    dict lappend bands [expr {abs([lindex $cell 2] - $start) / $band}] $cell
  }
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set sort [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach cell [lsort -integer $sort -index 1 [dict get $bands $index]] {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

# Sort the scan flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk {lappend clk_flops $cell}
    pclk {lappend pclk_flops $cell}
    default {error "stitch: [$inst getName] has no clock from clk or pclk"}
  }
}
set flop_count [expr {[llength $clk_flops] + [llength $pclk_flops]}]
puts "stitch: $flop_count scan flops, [llength $pclk_flops] on pclk"

# Size the chains to within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Give the pclk chain the strip that holds the pclk flops
# The other chains take the strips west to east in the order of their
# scan_in pins, so the port wires stay short.
set clk_flops [lsort -integer -index 1 $clk_flops]
set pclk_x 0
foreach cell $pclk_flops {
  incr pclk_x [lindex $cell 1]
}
set pclk_x [expr {$pclk_x / max(1, [llength $pclk_flops])}]
set west 0
foreach cell $clk_flops {
  incr west [expr {[lindex $cell 1] < $pclk_x}]
}
set lockup_strip [expr {min($chain_count - 1, $west * $chain_count / [llength $clk_flops])}]
set others {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $lockup_chain} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend others [list $chain [$pin xMin]]
  }
}
set strip_chains [lmap item [lsort -integer -index 1 $others] {lindex $item 0}]
set strip_chains [linsert $strip_chains $lockup_strip $lockup_chain]
puts "stitch: chains west to east $strip_chains"

# Order each strip as a U from the north edge and back
# Bands of eight rows keep consecutive flops within a few microns of each other.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set first 0
foreach chain $strip_chains {
  set length [lindex $lengths $chain]
  if {$chain == $lockup_chain} {
    set length [expr {$length - [llength $pclk_flops]}]
  }
  set strip [lrange $clk_flops $first [expr {$first + $length - 1}]]
  incr first $length
  if {$chain == $lockup_chain} {
    # Climb the strip from the APB flops at the south edge
    set order($chain) [serpentine $strip $band up]
    set head [serpentine $pclk_flops $band down]
    set order($chain) [concat $head [list LOCKUP] $order($chain)]
  } else {
    set strip [lsort -integer -index 1 $strip]
    set half [expr {[llength $strip] / 2}]
    set order($chain) [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band down] \
                              [serpentine [lrange $strip $half end] $band up]]
  }
}

# Keep a synchronizer's first stage off a chain end and off the lockup input
# Its output must feed only the second stage, so swap it one place back.
foreach chain $strip_chains {
  set ends [list [expr {[llength $order($chain)] - 1}]]
  if {$chain == $lockup_chain} {
    lappend ends [expr {[lsearch -exact $order($chain) LOCKUP] - 1}]
  }
  foreach end $ends {
    if {[string match *_sync.meta* [lindex $order($chain) $end]]} {
      set previous [lindex $order($chain) [expr {$end - 1}]]
      lset order($chain) [expr {$end - 1}] [lindex $order($chain) $end]
      lset order($chain) $end $previous
      puts "stitch: chain $chain no longer ends on [lindex $order($chain) [expr {$end - 1}]]"
    }
  }
}

# Add the lockup latch beside the last pclk flop
# It opens while pclk is low, so the first clk flop of the chain takes the
# pclk flop's bit one half period late and clock skew cannot race it.
set pclk_net [$block findNet pclk]
set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
set last_pclk [$block findInst [lindex $order($lockup_chain) [expr {[lsearch -exact $order($lockup_chain) LOCKUP] - 1}]]]
$lockup setLocation {*}[$last_pclk getLocation]
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect $pclk_net
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net

# Stitch each chain from scan_in through every SI to scan_out
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $order($chain) {
    if {$name eq "LOCKUP"} {
      [$lockup findITerm D] connect $net
      set net $lockup_net
      continue
    }
    set flop [$block findInst $name]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Replace the tie behind the scan_out port buffer
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    lappend ties [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    lappend ties $out_net
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
  }
}

# Remove ties that now drive nothing
set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {![$iterm isOutputSignal]}]
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "stitch: $removed scan_out ties removed"

# Check the stitch: every scan flop once, lengths within one flop
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lsearch -all -inline -not -exact $order($chain) LOCKUP]
  lappend chains $flops
  puts "stitch: chain $chain has [llength $flops] flops"
}
check_chain_balance stitch $chains $flop_count
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "stitch: [$inst getName] still loops SI to its own output"
  }
}

# Check that scan_en reaches every scan enable through its buffer tree
# Count inversions on the way, so that an odd number of inverters shows.
set pending [list [list [$block findNet scan_en] 0 0]]
set enables 0
set tree_cells 0
set depth 0
set fanout 0
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net level inverted
  set pending [lrange $pending 0 end-1]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr tree_cells
      set inverting [string match INV* $master]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}] [expr {$inverted ^ $inverting}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        error "stitch: [$inst getName]/SE sees scan_en inverted"
      }
      incr enables
      set depth [expr {max($depth, $level)}]
    } else {
      error "stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set fanout [expr {max($fanout, $loads)}]
}
puts "stitch: scan_en tree of $tree_cells buffers and inverters, $depth levels, fanout at most $fanout, $enables enables"

# Repair the new long scan wires, then legalize
read_sdc_strict $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Join the lockup latch and new buffers to the supplies
global_connect
set lockup_box [$lockup getBBox]
puts "stitch: scan_lockup at ([expr {[$lockup_box xMin] / 1000.0}], [expr {[$lockup_box yMin] / 1000.0}]) um, after [$last_pclk getName]"

# Report setup at SS after stitching
estimate_parasitics -placement
puts "stitch: setup at SS with OCV and uncertainty"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_design_area

# Check constraints, macros and supplies
set out_dir $::env(BUILD_DIR)/stitch
file mkdir $out_dir
check_constrained $out_dir/unconstrained.rpt
check_macros
check_supplies

# Write the chain map
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries {}
  foreach name $order($chain) {
    if {$name eq "LOCKUP"} {
      lappend entries {lockup pclk scan_lockup}
    } else {
      lappend entries [list flop [clock_port [[[$block findInst $name] findITerm CLK] getNet]] $name]
    }
  }
  lappend chains $entries
}
write_chain_map $out_dir/chains.txt flow/scan_stitch.tcl $chains

# Write the stitched design
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "stitch: written to $out_dir"
