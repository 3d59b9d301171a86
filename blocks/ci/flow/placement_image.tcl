proc draw_placement {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible false

    # Cell outlines at this size compress badly, so standard cells are shown
    # as their placement density.
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 480 $::env(CI_IMAGE)
}

read_db $::env(CI_IMAGE_ODB)

# With no display, run with QT_QPA_PLATFORM=offscreen.
gui::show draw_placement false
