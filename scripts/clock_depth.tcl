# Clock gate depth and arrival

set build_dir $::env(DEPTH_BUILD)
set corner $::env(DEPTH_CORNER)
set report_file $::env(DEPTH_REPORT)
set platform $::env(PLATFORM_DIR)

# Read the final design at one corner with its extracted wires
source [file join [file dirname [info script]] .. flow corner.tcl]
read_db $build_dir/final/sibia_nr.odb
read_corner_libraries $platform $corner
read_spef $build_dir/final/sibia_nr.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $build_dir/final/sibia_nr.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock depth: [file tail $build_dir] at [string toupper $corner]"

# Give an instance's centre in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Give the rising-edge arrival at an instance's pin, midway between early and late
proc arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set timed [get_pins $name/$pin]
  return [format %.1f [expr {([get_property $timed arrival_min_rise] + [get_property $timed arrival_max_rise]) / 2.0}]]
}

# Count the buffer levels and registers below a gated clock net
proc subtree {net} {
  set levels 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lassign [subtree [[[$iterm getInst] findITerm Y] getNet]] below count
      set levels [expr {max($levels, $below + 1)}]
      incr registers $count
    } else {
      incr registers
    }
  }
  return [list $levels $registers]
}

# Walk each clock from its port, recording every gate and the tree cells above it
set lines {}
lappend lines [join {clock kind name x y depth subtree registers arrival_in arrival_out parent path} "\t"]
foreach clock {clk pclk} {
  set pending [list [list [[$block findBTerm $clock] getNet] {}]]
  set gates 0
  set buffers 0
  while {[llength $pending]} {
    lassign [lindex $pending 0] net path
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set kind buffer
        set output [[$inst findITerm Y] getNet]
        lassign [list - -] levels registers
        set arrival_in [arrival $inst A]
        set arrival_out [arrival $inst Y]
        lappend pending [list $output [concat $path [list $inst]]]
        incr buffers
      } elseif {[string match ICG* $master]} {
        set kind gate
        lassign [subtree [[$inst findITerm GCLK] getNet]] levels registers
        set arrival_in [arrival $inst CLK]
        set arrival_out [arrival $inst GCLK]
        incr gates
      } else {
        continue
      }
      lassign [centre $inst] x y
      set parent [expr {[llength $path] ? [[lindex $path end] getName] : "-"}]
      set steps [lmap cell $path { format "%.1f,%.1f" {*}[centre $cell] }]
      lappend lines [join [list $clock $kind [$inst getName] [format %.1f $x] [format %.1f $y] [llength $path] \
        $levels $registers $arrival_in $arrival_out $parent [join $steps " "]] "\t"]
    }
  }
  puts "clock depth: $clock has $buffers buffers above and beside $gates gates"
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts "clock depth: [expr {[llength $lines] - 1}] cells written to $report_file"

# Report power with the timer's default activity, for its clock network group
report_power -digits 3
