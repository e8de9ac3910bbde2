# ECO picture

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the logic cells that the ECO added
set added {}
set channel [open $::env(PICTURE_CHANGES) r]
while { [gets $channel line] >= 0 } {
  lassign [split $line "\t"] change name
  if { $change == "added" && ![string match FILLER* $name] && ![string match TAP* $name] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      lappend added $inst
    }
  }
}
close $channel
puts "save eco picture: [llength $added] added cells"

# Frame the spine centre around the added cells
set xs {}
set ys {}
foreach inst $added {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set margin [expr { 10 * $dbu }]
set x0 [expr { ([lindex $xs [expr { $count / 50 }]] - $margin) / double($dbu) }]
set x1 [expr { ([lindex $xs [expr { $count - 1 - $count / 50 }]] + $margin) / double($dbu) }]
set y0 [expr { ([lindex $ys [expr { $count / 50 }]] - $margin) / double($dbu) }]
set y1 [expr { ([lindex $ys [expr { $count - 1 - $count / 50 }]] + $margin) / double($dbu) }]
puts "save eco picture: area $x0 $y0 $x1 $y1 um"

# Highlight the added cells
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}

# Draw the whole die and the changed area
set stem $::env(PICTURE_STEM)
file mkdir [file dirname $stem]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
save_image -resolution [expr { $height / 1200.0 }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $stem.png
# Leave the wires out of the changed area, so that the lit cells show
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr { ($y1 - $y0) / 1000.0 }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} ${stem}_area.png
puts "save eco picture: wrote $stem.png and ${stem}_area.png"
