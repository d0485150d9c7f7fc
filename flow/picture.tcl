# Picture of a placed level, for the documents

set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set build_dir [file dirname [file dirname $::env(DEF)]]
source [file join [file dirname [info script]] $design.settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# cells, macros, blockages and pins, without the grid
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -width $::picture_width $::env(IMAGE)
}
gui::show draw_picture false
