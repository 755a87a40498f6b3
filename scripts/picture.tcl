# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the grid, metals and tracks to leave cells, macros and pins
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}

save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
