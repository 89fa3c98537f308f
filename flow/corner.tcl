# One corner's libraries

# Read the cell and memory libraries of one corner alone, so that no delay of
# another corner leaks into a model or a report
proc read_corner_libraries {platform corner} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/$file
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
