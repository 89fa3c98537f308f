# Technology and libraries

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

source [file join [file dirname [info script]] corner.tcl]

# Read the technology, cell and macro views, unless a stage's database holds them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the slow and fast corners, macros included
define_corners ss ff
foreach corner {ss ff} {
  read_corner_libraries $platform $corner 1
}

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# The platform's clock wire value (51 ohm/um) is far above the M5 trunk the tree is built on
set_wire_rc -clock -layer M5

# Keep odd sizes, flops without a scan twin and clock inverters out of repair.
# The scan checks and the shift simulation expect the scan_en tree to hold
# only plain buffers and inverters.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* CKINVDC*}
