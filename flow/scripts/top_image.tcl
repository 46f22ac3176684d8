# ------------------------------------------------------------------------------
# top_image.tcl: layout picture of the placed top level
# ------------------------------------------------------------------------------

read_db $::env(TOP_DIR)/5_place.odb

# Cells are drawn only at about 6 pixels per micrometre, so the die is drawn
# 4000 pixels wide without nets, then scaled to 1000 pixels in 16 colours.
save_image -width 4000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(TOP_DIR)/5_place_full.png
if {[catch {exec magick $::env(TOP_DIR)/5_place_full.png -resize 1000x -colors 16 $::env(TOP_DIR)/5_place.png} message]} {
  puts "Layout picture kept at full size: $message"
  file copy -force $::env(TOP_DIR)/5_place_full.png $::env(TOP_DIR)/5_place.png
}
exit
