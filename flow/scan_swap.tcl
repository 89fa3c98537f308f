# Scan flop swap

read_db $::env(BUILD_DIR)/floorplan/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net, making one if the port drives nothing yet
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan: the netlist has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap every DFFHQN for its SDFH twin, keeping name and nets
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFFHQN(x[0-9]+)} [[$inst getMaster] getName] {SDFH\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend left $name
    continue
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net

  # Loop SI to the flop's own output until placement stitches the chains
  # This keeps every scan input on a signal net and off the supplies.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $left] > 0} {
  error "scan: [llength $left] flops have no scan twin, first [lindex $left 0]"
}

# Count the flops that stay outside the chains
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    incr plain
  }
}
puts "scan: $plain plain flops or latches remain"

# Write the scan netlist
set out_dir $::env(BUILD_DIR)/scan
file mkdir $out_dir
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "scan: written to $out_dir"
