# ==============================================================================
# save_image.tcl : layout pictures of one saved stage
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Grid and cells, then the cells alone, where density and channels show.
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(IMAGE_FILE)]_cells.png

# A picture of one area, where IMAGE_AREA gives it in um.
if { [info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne "" } {
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_AREA_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file rootname $::env(IMAGE_FILE)]_area.png
}
