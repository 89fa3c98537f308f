# Layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
puts "picture: reading $def_file"
read_def $def_file

# Save the picture with cells and macros, leaving out the grid, the M7 blockages and names
set options {}
foreach {control visible} {
  "Layers/*" false
  "Layers/M4" true
  "Misc/Instances/Names" false
  "Blockages/*" false
  "Tracks/*" false
} {
  lappend options -display_option [list $control $visible]
}
file mkdir [file dirname $png_file]
save_image -width 1200 {*}$options $png_file
puts "picture: written to $png_file"
