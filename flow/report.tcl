# Stage reports

# Report slack at both corners, cells, utilization and the SLVT share
proc report_stage {stage} {
  foreach {corner side} {ss max ff max ss min ff min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [worst_slack -corner $corner -$side]
    set tns [total_negative_slack -corner $corner -$side]
    puts [format "%s: %s at %s: worst %.1f ps, total %.1f ps" $stage $label [string toupper $corner] $slack $tns]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts [format "%s: %d cells without taps and fill, %.1f%% SLVT" $stage $cells [expr {100.0 * $slvt / $cells}]]
  puts [format "%s: utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $stage [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

# Report skew and insertion delay of each clock at both corners
proc report_clocks {stage} {
  foreach corner {ss ff} {
    puts "$stage: clock latency and skew at [string toupper $corner]"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
}
