# Layout pictures

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fit the die into about 1200 pixels of height
set block [ord::get_db_block]
set height [expr { [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) }]
set resolution [expr { $height / 1200.0 }]
set stem $::env(PICTURE_STEM)
file mkdir [file dirname $stem]

# Draw the cells without the supply grid
# The display is set for each picture, because the offscreen session has no
# display controls of its own.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $stem.png
puts "save picture: wrote $stem.png"

# Draw the placement density
save_image -resolution $resolution \
  -display_option {{Heat Maps/Placement Density} true} ${stem}_density.png
puts "save picture: wrote ${stem}_density.png"
