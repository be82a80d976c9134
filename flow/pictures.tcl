set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    if {$::env(PICTURE_KIND) eq "layout"} {
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        # the global router's overflow report, one marker per crowded gcell edge
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_MARKERS)]
        gui::select_marker_category $category
    }
    save_image -width 480 $::env(PICTURE_FILE)
}

# the image is drawn by a window that is never shown
gui::show draw_picture false
