# Hold at the input ports

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting PORT_HOLD_ODB build/pnr/final/sibia_nr.odb]
set spef [setting PORT_HOLD_SPEF build/pnr/final/sibia_nr.spef]
set sdc [setting PORT_HOLD_SDC constraints/func.sdc]
set out_dir [setting PORT_HOLD_DIR build/pnr/final]
set summary_file [setting PORT_HOLD_SUMMARY runs/port_hold.txt]
set driver [setting PORT_HOLD_DRIVER specified]
set platform $::env(PLATFORM_DIR)
set_thread_count [setting THREADS 4]

# Stop on a missing input
if {$driver ni {specified ideal}} {
  puts "port_hold: FAIL PORT_HOLD_DRIVER is '$driver', not specified or ideal"
  exit 1
}
foreach file [list $odb $spef $sdc] {
  if {![file isfile $file]} {
    puts "port_hold: FAIL missing file $file"
    exit 1
  }
}
file mkdir $out_dir
set table_file $out_dir/port_hold_$driver.rpt
file delete $table_file
if {$driver eq "ideal"} {
  file delete $out_dir/port_hold.rpt $summary_file
}

# Write the constraints without port drivers for the ideal edge.
# A set_input_transition on a port that has a driving cell is ignored with a
# warning, so the driving cells must be left out of the file itself. The clock
# ports lose theirs too, as in the hand-off views' constraints.
if {$driver eq "ideal"} {
  set channel [open $sdc]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] *set_driving_cell*]
  close $channel
  set sdc $out_dir/port_hold_ideal.sdc
  set channel [open $sdc w]
  puts $channel [join $lines "\n"]
  puts $channel "set_input_transition 0 \[all_inputs\]"
  close $channel
}

# Read the design at FF with the functional constraints as the sign-off command
# reads them. Its SIGNOFF_MODE holds scan_en at 0.
source [file join [file dirname [info script]] .. flow corner.tcl]
read_db $odb
read_corner_libraries $platform ff
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
read_spef $spef
puts "port_hold: $driver driver, [file tail $odb] at FF with [file tail $spef] and [file tail $sdc]"

# Give the worst slack from a port on one side as slack, endpoint and capture clock
proc worst_from {from side {to {}}} {
  set options [list -from $from -path_delay $side -group_path_count 1]
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]] \
        [get_name [get_property $path endpoint_clock]] $path]
    }
  }
  return $worst
}

# Time every input port but the clocks
set block [ord::get_db_block]
set inputs [all_inputs -no_clocks]
set rows {}
set missing_slew {}
puts "port_hold: timing [llength $inputs] input ports"
foreach port $inputs {
  set name [get_full_name $port]
  set loads [llength [[[$block findBTerm $name] getNet] getITerms]]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  set slew [get_property $port slew_max]
  if {$loads && (($driver eq "ideal") != ($slew == 0.0))} {
    lappend missing_slew "$name $slew"
  }

  set hold [worst_from $port min]
  set setup [worst_from $port max]
  if {[llength $hold]} {
    lassign $hold slack endpoint clock
    set note "into $clock"
    set hold_slack [format %.2f $slack]
  } else {
    set endpoint -
    set hold_slack -
    if {$loads == 0} {
      set note unread
    } elseif {$value in {0 1}} {
      set note "held at $value"
    } else {
      set note "no timed hold path"
    }
  }
  set setup_slack [expr {[llength $setup] ? [format %.2f [lindex $setup 0]] : "-"}]
  lappend rows [list $name $hold_slack $setup_slack $endpoint $note]
}

# Check that each port has the edge of its case
if {[llength $missing_slew]} {
  puts "port_hold: FAIL slew at [llength $missing_slew] ports does not fit the $driver driver: [lrange $missing_slew 0 4]"
  exit 1
}

# Time the hold from scan_en with its case analysis lifted, for the record.
# The functional mode's sign-off holds it at 0, and the flow drops its path
# into the pclk flops, so neither figure is judged.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
foreach clock [all_clocks] {
  set hold [worst_from $scan_enable min $clock]
  if {[llength $hold]} {
    lappend rows [list "scan_en:lifted:[get_name $clock]" [format %.2f [lindex $hold 0]] - \
      [lindex $hold 1] "not judged"]
  }
}

# Write this session's table
set channel [open $table_file w]
puts $channel "# $driver driver: $odb, $spef, $sdc"
puts $channel "# port\thold_ps\tsetup_ps\thold_endpoint\tnote"
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "port_hold: [llength $rows] rows written to $table_file"

# Show the worst hold paths of this case
set ranked [lsort -real -index 1 [lsearch -all -inline -not -index 1 \
  [lsearch -all -inline -not -glob -index 0 $rows scan_en:*] -]]
foreach row [lrange $ranked 0 4] {
  report_checks -from [get_ports [lindex $row 0]] -path_delay min -fields {slew cap input_pins} -digits 2
}
if {$driver eq "specified"} {
  exit 0
}

# Read the table of the specified driver, written by the first session
set driver_file $out_dir/port_hold_specified.rpt
if {![file isfile $driver_file] || [file mtime $driver_file] < max([file mtime $odb], [file mtime $spef])} {
  puts "port_hold: FAIL no $driver_file newer than the design, which the session with the specified driver writes"
  exit 1
}
set channel [open $driver_file]
set driver_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set given_sdc [setting PORT_HOLD_SDC constraints/func.sdc]
if {[lindex $driver_lines 0] ne "# specified driver: $odb, $spef, $given_sdc"} {
  puts "port_hold: FAIL $driver_file was written for other inputs: [lindex $driver_lines 0]"
  exit 1
}
set with_driver {}
foreach line [lrange $driver_lines 2 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    puts "port_hold: FAIL unreadable line in $driver_file: $line"
    exit 1
  }
  dict set with_driver [lindex $fields 0] $fields
}
if {[dict size $with_driver] != [llength $rows]} {
  puts "port_hold: FAIL $driver_file holds [dict size $with_driver] rows, this session [llength $rows]"
  exit 1
}

# Judge each port in both cases
set failures {}
set table {}
set judged 0
foreach row $rows {
  lassign $row name ideal_hold ideal_setup ideal_endpoint ideal_note
  if {![dict exists $with_driver $name]} {
    puts "port_hold: FAIL $name is missing from $driver_file"
    exit 1
  }
  lassign [dict get $with_driver $name] - driver_hold driver_setup driver_endpoint driver_note
  lappend table [list $name $driver_hold $ideal_hold $driver_setup $driver_endpoint $driver_note $ideal_endpoint]
  if {[string match scan_en:* $name]} {
    continue
  }
  foreach {case slack note} [list "specified driver" $driver_hold $driver_note "ideal edge" $ideal_hold $ideal_note] {
    if {$note eq "no timed hold path"} {
      lappend failures "$name has no timed hold path with the $case"
    } elseif {$slack ne "-"} {
      incr judged
      if {$slack < 0} {
        lappend failures [format "%s hold %.2f ps with the %s" $name $slack $case]
      }
    }
  }
}

# Give the worst ports of one column as lines of port and slack
proc worst_ports {table column count} {
  set timed {}
  foreach row $table {
    if {![string match scan_en:* [lindex $row 0]] && [lindex $row $column] ne "-"} {
      lappend timed $row
    }
  }
  return [lrange [lsort -real -index $column $timed] 0 [expr {$count - 1}]]
}

# Write the whole table
set channel [open $out_dir/port_hold.rpt w]
puts $channel "Input port hold at FF, written by scripts/port_hold.tcl: worst slack from each port, ps"
puts $channel "Design: $odb with $spef"
puts $channel "Specified driver: the driving cells of $given_sdc"
puts $channel "Ideal edge: no driving cell and input transition 0 on every input, clocks included"
puts $channel [format "%-22s %10s %10s %10s  %-16s %s" Port "Hold" "Hold" "Setup" "Note" "Hold endpoint, specified driver"]
puts $channel [format "%-22s %10s %10s %10s" "" "specified" "ideal" "specified"]
foreach row [lsort -dictionary -index 0 $table] {
  lassign $row name driver_hold ideal_hold driver_setup endpoint note
  puts $channel [format "%-22s %10s %10s %10s  %-16s %s" $name $driver_hold $ideal_hold $driver_setup $note $endpoint]
}
close $channel

# Write the summary
set unread [lmap row [lsearch -all -inline -index 5 $table unread] {lindex $row 0}]
set held [lmap row [lsearch -all -inline -glob -index 5 $table "held at*"] {lindex $row 0}]
set lines {}
lappend lines "Input port hold at FF, written by scripts/port_hold.tcl: worst slack from each port, ps"
lappend lines "Design: $odb with $spef"
lappend lines "Constraints: $given_sdc, read as the functional mode's sign-off reads them"
lappend lines "Specified driver: the driving cells of the constraints"
lappend lines "Ideal edge: no driving cell and input transition 0 on every input, clocks included"
set timed 0
foreach row $table {
  if {![string match scan_en:* [lindex $row 0]] && [lindex $row 1] ne "-" && [lindex $row 2] ne "-"} {
    incr timed
  }
}
lappend lines "Input ports: [llength $inputs], timed in both cases: $timed"
lappend lines "Unread, no timed path: [llength $unread]"
lappend lines "Held constant, no timed path: [join $held {, }]"
foreach {label column endpoint} {"specified driver" 1 4 "ideal edge" 2 6} {
  lappend lines "Worst hold, $label:"
  foreach row [worst_ports $table $column 5] {
    lappend lines [format "  %-22s %8.2f  %s" [lindex $row 0] [lindex $row $column] [lindex $row $endpoint]]
  }
}
lappend lines "Worst setup, specified driver, not judged:"
foreach row [worst_ports $table 3 3] {
  lappend lines [format "  %-22s %8.2f" [lindex $row 0] [lindex $row 3]]
}
lappend lines "Hold from scan_en with its case analysis lifted, specified and ideal, not judged:"
foreach row [lsearch -all -inline -glob -index 0 $table scan_en:*] {
  lappend lines [format "  %-22s %8.2f %8.2f  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 4]]
}
foreach failure $failures {
  lappend lines "Failure: $failure"
}
lappend lines "Result: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
set channel [open $summary_file w]
puts $channel [join $lines "\n"]
close $channel
foreach line [lsearch -all -inline -not $lines Failure:*] {
  puts "port_hold: $line"
}

# Give the verdict
foreach failure $failures {
  puts "port_hold: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
if {$judged == 0} {
  puts "port_hold: FAIL no port was timed"
  exit 1
}
puts "port_hold: PASS $judged hold slacks at or above 0 ps"
