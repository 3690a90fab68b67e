# every port from the pin order file, which the neighbours abut
set pin_file [file join [file dirname [info script]] .. handoff hough_finder.pins]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set placed 0
set stream [open $pin_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[lindex $line 0] eq "die"} {
    set outline [lmap value [lrange $line 1 4] {expr {round($value * $dbu)}}]
    if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      error "pins: the die is [$die xMax] x [$die yMax], the pin order file was written for [lrange $line 3 4] um"
    }
    continue
  }
  lassign $line name edge order layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $stream

set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports in the pin order file"
}

# the router rejects a pin off the manufacturing grid or outside the die
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid != 0} {
          error "pins: [$bterm getName] has an edge off the [expr {$grid / double($dbu)}] um grid"
        }
      }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "pins: [$bterm getName] reaches outside the die"
      }
    }
  }
}
