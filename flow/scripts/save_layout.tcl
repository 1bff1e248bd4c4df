# ============================================================================
# save_layout.tcl
# Small layout picture of a stage's database
# ============================================================================
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen.

read_db $::env(IMAGE_ODB)

gui::set_display_controls "Nets/Power"        visible false
gui::set_display_controls "Nets/Ground"       visible false
gui::set_display_controls "Instances/Physical*" visible false

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
