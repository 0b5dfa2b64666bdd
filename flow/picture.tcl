#==============================================================================
# picture.tcl  Layout picture of a stage's DEF
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set def_file   [flow_env PICTURE_DEF   [stage_file place def]]
set image_file [flow_env PICTURE_IMAGE runs/place.png]
set width      [flow_env PICTURE_WIDTH 900]

read_physical_views
read_def $def_file

# Cells are too small to draw at this scale, so the placement shows as a
# density map under the macros and pins, without the straps.
set options {}
foreach control {Layers/met4 Layers/met5 Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width $width {*}$options $image_file
puts "picture: $image_file"
