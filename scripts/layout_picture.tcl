# Layout picture

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

# Read the views and the placed design
source [file join [file dirname [info script]] .. flow kit_views.tcl]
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
