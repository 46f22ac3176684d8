# ------------------------------------------------------------------------------
# top_image.tcl: layout picture of the placed top level
# ------------------------------------------------------------------------------

read_db $::env(TOP_DIR)/5_place.odb
set die [[ord::get_db_block] getDieArea]

# Cells, slices and regions, without the rails and the power mesh
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution 0.5 \
  -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  $::env(TOP_DIR)/5_place.png
exit
