read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

proc box_line {kind group box {grow 0}} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $group [expr {[ord::dbu_to_microns [$box xMin]] - $grow}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $grow}] [expr {[ord::dbu_to_microns [$box xMax]] + $grow}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $grow}]]
}

# RELEASED CELLS AND ECO CELLS
# The ECO's cells are drawn last and grown by 1.5 um, so that each shows at the picture's scale.
set stream [open $::env(PICTURE_NEW_CELLS)]
set new_cells [split [string trim [read $stream]] \n]
close $stream
set is_new [dict create]
foreach name $new_cells {
  dict set is_new $name 1
}
set out [open $::env(PICTURE_BOXES) w]
puts $out [box_line die die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] || [dict exists $is_new [$inst getName]]} {
    continue
  }
  set group other
  if {[[$inst getMaster] isBlock]} {
    set group lane
  } elseif {[string match TAPCELL* $master]} {
    set group tap
  }
  puts $out [box_line cell $group [$inst getBBox]]
}
set missing 0
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  puts $out [box_line cell eco [$inst getBBox] 1.5]
}
close $out
if {$missing > 0} {
  error "picture: $missing ECO cells of the list are not in the database"
}
