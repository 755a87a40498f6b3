# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the tracks, the fillers and every layer but the top routing layer
set shown [expr {[info exists ::env(PICTURE_LAYER)] ? $::env(PICTURE_LAYER) : "M7"}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {$layer ne $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend options -display_option {{Instances/Physical/Fill cell} false}

save_image -resolution 0.4 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
