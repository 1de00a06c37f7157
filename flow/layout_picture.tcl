# ============================================================================
# layout_picture.tcl
# Placement picture of a database for the documents
# ============================================================================

# Run as: openroad -exit flow/layout_picture.tcl, with PICTURE_ODB and PICTURE_PNG set
# and QT_QPA_PLATFORM=offscreen on a machine without a display.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Scale for about 640 pixels along the longer side
set long_side  [expr {max([$die dx], [$die dy]) / double($dbu)}]
set resolution [expr {$long_side / 640.0}]

# Cell density with macro outlines
# Standard cells are left out, since at this scale they only blur. The placement
# density map shows where they sit. Supply nets and the grid are left out too.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)

# Size limit for the documents
set limit 200000
if {![file exists $::env(PICTURE_PNG)]} {
  error "layout_picture: no image written to $::env(PICTURE_PNG)"
}
set size [file size $::env(PICTURE_PNG)]
if {$size > $limit} {
  error "layout_picture: $::env(PICTURE_PNG) has $size bytes, over $limit"
}
puts "layout_picture: $::env(PICTURE_PNG), $size bytes, [format %.3f $resolution] um a pixel"
