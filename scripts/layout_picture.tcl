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

# Save the picture with cells and macros, leaving out the grid, the supply nets, the M7 blockages and names.
# A routed design shows the signal layers named in LAYOUT_LAYERS instead of M4 alone.
set layers M4
if {[info exists ::env(LAYOUT_LAYERS)]} {
  set layers $::env(LAYOUT_LAYERS)
}
set options {}
foreach {control visible} {
  "Layers/*" false
  "Misc/Instances/Names" false
  "Blockages/*" false
  "Tracks/*" false
  "Nets/Power" false
  "Nets/Ground" false
} {
  lappend options -display_option [list $control $visible]
}
foreach layer $layers {
  lappend options -display_option [list "Layers/$layer" true]
}
file mkdir [file dirname $png_file]
save_image -width 1600 {*}$options $png_file
puts "picture: written to $png_file"
