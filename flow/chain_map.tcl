# Scan chain map

# Write the chain map to path. chains holds one list per chain, from scan_in
# on, of {kind clock instance} entries: kind is flop or lockup. A chain's
# length counts its flops.
proc write_chain_map {path writer chains} {
  set map [open $path w]
  puts $map "# Scan chains of sibia_nr, written by $writer"
  puts $map "# chain INDEX LENGTH SCAN_IN SCAN_OUT, then INDEX POSITION KIND CLOCK INSTANCE from scan_in on,"
  puts $map "# with instances named as in the netlist"
  set chain 0
  foreach entries $chains {
    set length [llength [lsearch -all -index 0 -exact $entries flop]]
    puts $map "chain $chain $length scan_in\[$chain\] scan_out\[$chain\]"
    set position 0
    foreach entry $entries {
      lassign $entry kind clock name
      puts $map "$chain $position $kind $clock [string map {\\ {}} $name]"
      incr position
    }
    incr chain
  }
  close $map
}

# Check chains, one list of flops per chain without the lockup latch: every
# one of flop_count scan flops once, and lengths within one flop. Errors name
# the stage.
proc check_chain_balance {stage chains flop_count} {
  set seen [dict create]
  set lengths {}
  foreach flops $chains {
    foreach flop $flops {
      dict incr seen $flop
    }
    lappend lengths [llength $flops]
  }
  if {[dict size $seen] != $flop_count || [llength [lsearch -all -not [dict values $seen] 1]] > 0} {
    error "$stage: the chains do not hold every scan flop exactly once"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "$stage: chain lengths differ by more than one flop"
  }
}
