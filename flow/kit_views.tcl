# Kit views

# Read the technology, the cells of every threshold voltage and the memories
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
