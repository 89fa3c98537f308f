# Hold-buffer causes on one database

set platform $::env(PLATFORM_DIR)
set database $::env(HOLD_CAUSE_ODB)
set chain_map $::env(HOLD_CAUSE_CHAINS)
set corner $::env(HOLD_CAUSE_CORNER)
set wires $::env(HOLD_CAUSE_WIRES)
set prefix $::env(HOLD_CAUSE_PREFIX)
set_thread_count $::env(THREADS)
set timed [expr {$corner ne "none"}]

# Check the inputs
set inputs [list $database $chain_map]
if {$wires eq "spef"} {
  lappend inputs $::env(HOLD_CAUSE_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hold cause: no file $file"
  }
}
if {$corner ni {ff ss none}} {
  error "hold cause: corner $corner is not ff, ss or none"
}
if {($timed && $wires ni {placement global_route spef}) || (!$timed && $wires ne "none")} {
  error "hold cause: wires $wires do not suit corner $corner"
}

# Drop the escapes that the database keeps in instance names
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read the chain map
set channel [open $chain_map]
set chains {}
set lengths {}
set lockups {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> chain length scan_in scan_out]} {
    dict set chains $chain {}
    dict set lengths $chain $length
  } elseif {[regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> chain position kind clock name]} {
    if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] != $position} {
      error "hold cause: $chain_map:$number: position $position out of order"
    }
    dict lappend chains $chain [list $kind $name]
    if {$kind eq "lockup"} {
      dict set lockups $name 1
    }
  } else {
    error "hold cause: $chain_map:$number: cannot read '$line'"
  }
}
close $channel
if {[dict size $chains] == 0} {
  error "hold cause: $chain_map holds no chain"
}
dict for {chain entries} $chains {
  set flops [llength [lsearch -all -index 0 -exact $entries flop]]
  if {$flops != [dict get $lengths $chain]} {
    error "hold cause: chain $chain lists $flops flops, its header [dict get $lengths $chain]"
  }
}

# Read the design, and for a timed session one corner's libraries alone,
# the constraints behind the tree and the wires
source [file join [file dirname [info script]] .. flow corner.tcl]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold cause: [file tail [file dirname $database]]/[file tail $database], corner $corner, wires $wires"
if {$timed} {
  read_corner_libraries $platform $corner
  set ::clock_tree_built 1
  switch $wires {
    spef {
      set spef $::env(HOLD_CAUSE_SPEF)
      read_spef $spef
      read_sdc $::env(SDC_FUNC)
      read_spef $spef
    }
    placement -
    global_route {
      # Set the wire RC as the flow stages do
      source $platform/setRC.tcl
      set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
      set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
      set_wire_rc -clock -layer M5
      read_sdc $::env(SDC_FUNC)
      if {$wires eq "placement"} {
        estimate_parasitics -placement
      } else {
        # Route globally as the routing stage does. Its global routes are
        # not kept in the database, so this route is a new one.
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
          -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
        global_route -congestion_report_file $prefix.congestion.rpt
        estimate_parasitics -global_routing
      }
    }
  }
  puts [format "hold cause: worst hold slack %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Count the hold buffers of the database
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
puts "hold cause: [dict size $hold_buffers] hold buffers"

# Trace each scan link back from the SI pin to the QN pin before it
set links {}
set skipped 0
set buffer_masters {^(BUF|INV|HB)}
dict for {chain entries} $chains {
  for {set position 1} {$position < [llength $entries]} {incr position} {
    lassign [lindex $entries [expr {$position - 1}]] launch_kind launch
    lassign [lindex $entries $position] capture_kind capture
    if {$launch_kind ne "flop" || $capture_kind ne "flop"} {
      incr skipped
      continue
    }
    set launch_inst [$block findInst $launch]
    set capture_inst [$block findInst $capture]
    if {$launch_inst eq "NULL" || $capture_inst eq "NULL"} {
      error "hold cause: chain $chain position $position names a flop that is not in the database"
    }
    set net [[$capture_inst findITerm SI] getNet]
    set holds {}
    set others 0
    while 1 {
      if {$net eq "NULL"} {
        error "hold cause: $capture/SI has an open input"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "hold cause: [plain [$net getName]] toward $capture/SI has no driving cell"
      }
      set inst [$driver getInst]
      if {$inst eq $launch_inst && [[$driver getMTerm] getName] eq "QN"} {
        break
      }
      if {![regexp $buffer_masters [[$inst getMaster] getName]]} {
        error "hold cause: $capture/SI is driven through [plain [$inst getName]], not from $launch/QN"
      }
      if {[dict exists $hold_buffers [$inst getName]]} {
        lappend holds [$inst getName]
      } else {
        incr others
      }
      set net [[$inst findITerm A] getNet]
    }
    lassign [$launch_inst getLocation] launch_x launch_y
    lassign [$capture_inst getLocation] capture_x capture_y
    set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / double($dbu)}]
    lappend links [list $chain $position $launch $capture $distance [lreverse $holds] $others]
  }
}
puts "hold cause: [llength $links] scan links traced, $skipped links at a lockup latch left out"

# Write the scan links
set channel [open $prefix.links.tsv w]
puts $channel [join {chain position launch capture distance_um hold_buffers other_buffers} "\t"]
foreach link $links {
  lassign $link chain position launch capture distance holds others
  set hold_list [expr {[llength $holds] ? [join $holds ,] : "-"}]
  puts $channel [join [list $chain $position $launch $capture [format %.3f $distance] $hold_list $others] "\t"]
}
close $channel

# Name the kind of pin that a hold chain drives; a lockup latch counts as a scan pin
proc pin_kind {iterm} {
  global lockups
  set inst [$iterm getInst]
  if {[dict exists $lockups [plain [$inst getName]]]} {
    return scan
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^output\d+$} [$inst getName]]} {
    return port
  }
  if {[$master isSequential]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
  }
  return logic
}

# Group the hold buffers into chains from each first buffer, and note what
# starts each chain and what it drives
set hold_chains {}
set grouped 0
dict for {name inst} $hold_buffers {
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]} {
    continue
  }
  if {$driver ne "NULL"} {
    set start [plain "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set start_kind [expr {[regexp {^input\d+$} [[$driver getInst] getName]] ? "port" : "cell"}]
  } else {
    set start [plain [$input_net getName]]
    set start_kind port
  }
  set members {}
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set member [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend members [$member getName]
    set output_net [[$member findITerm Y] getNet]
    foreach bterm [$output_net getBTerms] {
      lappend loads [list port [plain [$bterm getName]] ""]
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold_buffers [$load getName]]} {
        lappend pending $load
      } else {
        lappend loads [list [pin_kind $iterm] [plain "[$load getName]/[[$iterm getMTerm] getName]"] $iterm]
      }
    }
  }
  lappend hold_chains [list $name $start_kind $start $members $loads]
  incr grouped [llength $members]
}
if {$grouped != [dict size $hold_buffers]} {
  error "hold cause: [expr {[dict size $hold_buffers] - $grouped}] hold buffers sit in loops with no first buffer"
}

# Find the endpoint that each load serves: the pin itself at a register or
# memory, else the endpoint of the worst hold path through the pin
proc served_endpoint {kind name} {
  global timed
  if {$kind in {register scan block port}} {
    return $name
  }
  if {!$timed} {
    return -
  }
  set path [find_timing_paths -path_delay min -through [sta::find_pin $name]]
  if {[llength $path] == 0} {
    return -
  }
  return [get_full_name [get_property $path endpoint]]
}

# Write the hold buffer chains
set channel [open $prefix.hold_chains.tsv w]
puts $channel [join {first start_kind start buffers members loads endpoints} "\t"]
foreach hold_chain $hold_chains {
  lassign $hold_chain first start_kind start members loads
  set load_list {}
  set endpoints {}
  foreach load $loads {
    lassign $load kind name
    lappend load_list "$kind:$name"
    set endpoint [served_endpoint $kind $name]
    if {$endpoint ne "-"} {
      lappend endpoints $endpoint
    }
  }
  if {![llength $load_list]} {
    set load_list -
  }
  if {![llength $endpoints]} {
    set endpoints -
  }
  puts $channel [join [list $first $start_kind $start [llength $members] [join $members ,] \
    [join $load_list ,] [join [lsort -unique $endpoints] ,]] "\t"]
}
close $channel
puts "hold cause: [llength $hold_chains] hold buffer chains written"

if {!$timed} {
  puts "hold cause: written to $prefix.*"
  exit
}

# Find the tree nets above a clock net, from the net itself up to the root
proc tree_nets {net} {
  global tree_cache
  set name [$net getName]
  if {[info exists tree_cache($name)]} {
    return $tree_cache($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set nets [list $name]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      error "hold cause: clock net [plain $name] is driven by $master"
    }
    set nets [concat [list $name] [tree_nets [$input getNet]]]
  }
  set tree_cache($name) $nets
  return $nets
}

# Count the clock gates between a clock net and the root
proc clock_gates {net} {
  global gate_cache
  set name [$net getName]
  if {![info exists gate_cache($name)]} {
    set gates 0
    foreach tree_net [tree_nets $net] {
      set driver [[[ord::get_db_block] findNet $tree_net] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gates
      }
    }
    set gate_cache($name) $gates
  }
  return $gate_cache($name)
}

# Give the clock pin that launches a startpoint pin
proc launch_clock_pin {pin} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_clock] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
      return $clock_pin
    }
  }
  return ""
}

# Give the odb net on a pin given by its full name
proc pin_net {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  return [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
}

# Give the last tree net that two clock nets share
proc common_net {launch_net capture_net} {
  set capture_tree [tree_nets $capture_net]
  foreach name [tree_nets $launch_net] {
    if {$name in $capture_tree} {
      return $name
    }
  }
  return ""
}

# Give the early and late rising-edge arrivals at the driver of a tree net;
# the clock port counts as time zero
proc net_arrivals {name} {
  global arrival_cache
  if {![info exists arrival_cache($name)]} {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival_cache($name) {0.0 0.0}
    } else {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set arrival_cache($name) [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  return $arrival_cache($name)
}

# Time every hold endpoint once, by its worst path
puts "hold cause: timing every hold endpoint"
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
puts "hold cause: [llength $paths] hold endpoints"
set channel [open $prefix.endpoints.tsv w]
puts $channel [join {endpoint slack_ps startpoint launch_clock_pin capture_clock_pin launch_net capture_net \
  common_net launch_unshared_ps capture_unshared_ps launch_gates capture_gates common_gates hold_buffers hold_delay_ps} "\t"]
set launch_pins {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  set slack [get_property $path slack]
  set holds 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
      incr holds
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  set row [list [get_full_name $endpoint] [format %.3f $slack] [get_full_name $startpoint]]

  # Find the clock pins, their nets and the unshared parts of the tree
  set launch_pin ""
  set capture_pin ""
  if {![get_property $startpoint is_port]} {
    set key [get_full_name $startpoint]
    if {![dict exists $launch_pins $key]} {
      dict set launch_pins $key [launch_clock_pin $startpoint]
    }
    set launch_pin [dict get $launch_pins $key]
  }
  if {![get_property $endpoint is_port]} {
    set capture_pin [get_property $path endpoint_clock_pin]
  }
  if {$launch_pin eq "" || $capture_pin eq "" || $capture_pin eq "NULL"} {
    lappend row [expr {$launch_pin eq "" ? "-" : [get_full_name $launch_pin]}] \
      [expr {$capture_pin in {"" NULL} ? "-" : [get_full_name $capture_pin]}] - - - - - - - -
  } else {
    set launch_name [get_full_name $launch_pin]
    set capture_name [get_full_name $capture_pin]
    set launch_net [pin_net $launch_name]
    set capture_net [pin_net $capture_name]
    set common [common_net $launch_net $capture_net]
    if {$common eq ""} {
      set common -
      set launch_unshared -
      set capture_unshared -
      set common_gates -
    } else {
      set common_gates [clock_gates [$block findNet $common]]
      lassign [net_arrivals $common] early late
      set launch_unshared [format %.3f [expr {[get_property $launch_pin arrival_min_rise] - $early}]]
      set capture_unshared [format %.3f [expr {[get_property $capture_pin arrival_max_rise] - $late}]]
    }
    lappend row $launch_name $capture_name [plain [$launch_net getName]] [plain [$capture_net getName]] \
      [plain $common] $launch_unshared $capture_unshared [clock_gates $launch_net] [clock_gates $capture_net] $common_gates
  }
  lappend row $holds [format %.3f $hold_delay]
  puts $channel [join $row "\t"]
}
close $channel
puts "hold cause: written to $prefix.*"
