#==============================================================================
# move_pin.tcl  Bad input for the floorplan check: a moved pin
#==============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set def_file [flow_env CHECK_DEF [stage_file place def]]
set bad_file [flow_env BAD_DEF [stage_file bad_pin def]]
read_physical_views
read_def $def_file

# comp_valid leaves the east edge for the middle of the west edge.
set port [[block] findBTerm comp_valid]
set pin [lindex [$port getBPins] 0]
set box [[lindex [$pin getBoxes] 0] getBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set height [expr {[$box dy]}]
set width [expr {[$box dx]}]
set y [expr {[[[block] getDieArea] yMax] / 2}]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
write_def $bad_file
puts "test: comp_valid moved to the west edge in $bad_file"
