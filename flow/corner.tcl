# One corner's libraries

# The memory macros, each with a LEF and a typical-only Liberty view
set ::macro_masters {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64}

# Read the cell and memory libraries of one corner. With scene set to 1 they
# are read into a defined corner of that name; without it they are read alone,
# so that no delay of another corner leaks into a model or a report.
proc read_corner_libraries {platform corner {scene 0}} {
  set tag [string toupper $corner]
  set target [expr {$scene ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$target $platform/lib/NLDM/$file
    }
  }
  # The memory views are typical only, so every corner reads the same file
  foreach macro $::macro_masters {
    read_liberty {*}$target $platform/lib/NLDM/$macro.lib
  }
}
