# Linking from Liberty alone

# Link a netlist from Liberty alone: give 0 and link nothing where a cell is
# in no Liberty file, rather than make it an empty box
proc link_level { name } {
  return [link_design -no_black_boxes $name]
}
