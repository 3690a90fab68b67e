# writes the pin order file from the ports of a placed database
set db [ord::get_db]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "pin order: [$bterm getName] has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {abs($y - [$die yMin])}] north [expr {abs($y - [$die yMax])}] \
    west [expr {abs($x - [$die xMin])}] east [expr {abs($x - [$die xMax])}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[dict get $distances $edge] > 2 * $dbu} {
    error "pin order: [$bterm getName] is not on an edge"
  }
  set position [expr {$edge in {south north} ? $x : $y}]
  lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
    [microns $x] [microns $y] [microns [$box getDX]] [microns [$box getDY]]]
}

set out [open $::env(OUTPUT) w]
puts $out "# hough_finder pin order, read by the floorplan's pin stage and handed over with the block"
puts $out "# first written by scripts/pin_order.tcl from a placed database; positions are pin centres in um,"
puts $out "# order counts from the south end of the west and east edges and from the west end of the south edge"
puts $out [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $out "# port edge order layer x y width height"
foreach edge {west south east north} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y width height
    puts $out [format "%-14s %-5s %3d %s %9.3f %9.3f %.3f %.3f" $name $edge $order $layer $x $y $width $height]
    incr order
  }
}
close $out
