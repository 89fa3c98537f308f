# Power grid

read_db $::env(BUILD_DIR)/scan/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Pick pitches that repeat the M7 reservation (three tracks of 0.064 um), three M6 pitches for M8
set strap_pitch 5.376
set top_pitch [expr {3 * $strap_pitch}]

# Lay rails on M1 and M2, with the block's pins on M9
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay M5 straps, which also cross the macros
set m5_width 0.12
add_pdn_stripe -grid core -layer M5 -width $m5_width \
  -spacing [expr {$strap_pitch / 2 - $m5_width}] -pitch $strap_pitch -offset 0.3

# Spread the M6 straps evenly; each net's M8 straps lie centred on its own M6 straps
set m6_width 0.288
set m6_offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$strap_pitch / 2 - $m6_width}] -pitch $strap_pitch -offset $m6_offset

# Lay the M8 and M9 mesh. The M8 straps run to the die's edges, so that the
# macros in the core's corners are fed from M8 and not along M6.
set top_width 1.6
add_pdn_stripe -grid core -layer M8 -width $top_width \
  -spacing [expr {$top_pitch / 2 - $top_width}] -pitch $top_pitch \
  -offset $m6_offset -extend_to_boundary

# Centre the M9 straps on the core at two strap pitches, so that both nets
# have a strap within 9 um of the west and east core edges, beside the banks
set m9_pitch [expr {2 * $strap_pitch}]
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m9_count [expr {int(($core_width - $top_width) / ($m9_pitch / 2)) + 1}]
set m9_offset [expr {($core_width - $top_width - ($m9_count - 1) * $m9_pitch / 2) / 2}]
set m9_offset [expr {round($m9_offset / 0.048) * 0.048}]
puts [format "pdn: %d M9 straps at %.3f um, offset %.3f um" $m9_count $m9_pitch $m9_offset]
add_pdn_stripe -grid core -layer M9 -width $top_width \
  -spacing [expr {$m9_pitch / 2 - $top_width}] -pitch $m9_pitch -offset $m9_offset

# Connect the layers; the cut pitch keeps V8 apart by the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Cross the macros' M4 supply pins with dense M5 straps, joined to the M6 straps.
# The sign-off drop analysis takes a macro's whole current in at its pins, and
# with only the core straps one M5 strap a net carried it up to M6.
set macro_pitch 1.344
define_pdn_grid -name macros -voltage_domains Core -macro \
  -cells {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width \
  -spacing [expr {$macro_pitch / 2 - $m5_width}] -pitch $macro_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid. pdngen checks the nets before the M7 pads below exist, so its
# warnings of parts cut off from the pins are expected; the check at the end counts.
pdngen

# Join each M6 strap to the M8 strap above it through single-track M7 pads.
# pdngen stacks no via from M5 past the M6 straps, and its M6 to M9 stacks are as
# wide as an M9 strap and would cover reserved tracks. The pads are drawn here instead,
# on every twelfth M7 track (never a reserved one), with three cuts 0.08 um apart on V6 and V7.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7 [$tech findLayer M7]
set pad_tracks {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  incr index
  if {$index % 12 == 1} {
    lappend pad_tracks $x
  }
}
set cut_pitch 80
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps(M6) {}
  set straps(M8) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M6 M8}} {
        lappend straps($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pad_wire [odb::dbSWire_create $net ROUTED]
  foreach lower $straps(M6) {
    lassign $lower x0 y0 x1 y1
    foreach upper $straps(M8) {
      lassign $upper u0 v0 u1 v1
      if {$v0 > $y0 || $v1 < $y1} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      foreach x $pad_tracks {
        if {$x - 100 < max($x0, $u0) || $x + 100 > min($x1, $u1)} {
          continue
        }
        odb::dbSBox_create $pad_wire $m7 [expr {$x - 16}] [expr {$y - $cut_pitch - 27}] \
          [expr {$x + 16}] [expr {$y + $cut_pitch + 27}] STRIPE
        foreach offset [list -$cut_pitch 0 $cut_pitch] {
          odb::dbSBox_create $pad_wire $via67 $x [expr {$y + $offset}] STRIPE
          odb::dbSBox_create $pad_wire $via78 $x [expr {$y + $offset}] STRIPE
        }
        incr pads
      }
    }
  }
}
puts "pdn: $pads M7 pads between M6 and M8"

# Check each net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the grid
set out_dir $::env(BUILD_DIR)/pdn
file mkdir $out_dir
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
puts "pdn: written to $out_dir"
