# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set def_file [setting_from_env PICTURE_DEF $pnr_dir/2_place.def]
set image_file [file normalize [setting_from_env PICTURE_FILE $pnr_dir/2_place.png]]

# Read the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# Draw cells and macros without the power grid
# At more than 0.25 um a pixel the standard cells are left out, so the picture is drawn large and reduced later.
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
    lappend hidden -display_option [list $control false]
}
puts "Picture: writing $image_file"
save_image -resolution 0.2 {*}$hidden $image_file
