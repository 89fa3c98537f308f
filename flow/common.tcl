# Technology and libraries

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, cell and macro views, unless a stage's database holds them
set macro_masters {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64}
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the slow and fast corners, macros included
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  # The SRAM views are typical only, so both corners read the same file
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# The platform's clock wire value (51 ohm/um) is far above the M5 trunk the tree is built on
set_wire_rc -clock -layer M5

# Keep odd sizes and flops without a scan twin out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
