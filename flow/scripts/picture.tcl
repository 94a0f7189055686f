# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved stage
# ----------------------------------------------------------------------------

# The web renderer draws without a display, which the Qt one needs here
read_db $::env(PICTURE_DB)
save_image -web -width 900 $::env(PICTURE_PNG)
