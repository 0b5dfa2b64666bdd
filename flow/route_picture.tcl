#==============================================================================
# route_picture.tcl  Layout picture of the routed design
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set def_file   [flow_env PICTURE_DEF   [stage_file final def]]
set image_file [flow_env PICTURE_IMAGE runs/route.png]
set width      [flow_env PICTURE_WIDTH 900]

read_physical_views
read_def $def_file

# The signal wires show on met1 to met4. The supply straps, fill and cell
# outlines would hide them at this scale.
set options {}
foreach control {Layers/met5 Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $image_file
puts "picture: $image_file"
