# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved stage
# ----------------------------------------------------------------------------
# openroad -gui -exit picture.tcl, with PICTURE_DB and PICTURE_PNG set and
# QT_QPA_PLATFORM=offscreen

read_db $::env(PICTURE_DB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::fit

save_image -web -width 1200 $::env(PICTURE_PNG)
