# antenna figures come from the LEF text, because odb hands them to Tcl
# only through vector arguments that the Tcl binding cannot build

# gate and diffusion areas of every pin: {macro {pin {GATE area DIFF area}}},
# and the partial figures of a block's pins under PARTIAL {kind {layer area}}
proc lef_pin_antenna {paths} {
  set figures {}
  foreach path $paths {
    set stream [open $path]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      set words [regexp -all -inline {[^\s;]+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          set pin ""
        }
        PIN {
          if {$macro ne ""} {
            set pin [lindex $words 1]
          }
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq $pin} {
            set pin ""
          } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
            set macro ""
          }
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$pin eq ""} {
            continue
          }
          if {[llength $words] != 2} {
            error "$path: $macro/$pin: per-layer [lindex $words 0] is not handled"
          }
          set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "GATE" : "DIFF"}]
          set before [expr {[dict exists $figures $macro $pin $key] ? [dict get $figures $macro $pin $key] : 0.0}]
          dict set figures $macro $pin $key [expr {$before + [lindex $words 1]}]
        }
        ANTENNAPARTIALMETALAREA - ANTENNAPARTIALMETALSIDEAREA - ANTENNAPARTIALCUTAREA {
          if {$pin eq "" || [lindex $words 2] ne "LAYER"} {
            error "$path: $macro/$pin: [lindex $words 0] without a layer"
          }
          dict set figures $macro $pin PARTIAL [lindex $words 0] [lindex $words 3] [lindex $words 1]
        }
      }
    }
    close $stream
  }
  return $figures
}

# thickness and ratio tables of each layer of a technology LEF:
# {layer {THICKNESS t SIDE {d0 r0 d1 r1 ...} AREA {...}}}
proc lef_layers {path} {
  set stream [open $path]
  set layers {}
  set layer ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {[^\s;()]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2 && $layer eq ""} {
          set layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
      THICKNESS {
        if {$layer ne ""} {
          dict set layers $layer THICKNESS [lindex $words 1]
        }
      }
      ANTENNADIFFSIDEAREARATIO - ANTENNADIFFAREARATIO {
        if {$layer ne "" && [lindex $words 1] eq "PWL"} {
          set key [expr {[lindex $words 0] eq "ANTENNADIFFSIDEAREARATIO" ? "SIDE" : "AREA"}]
          dict set layers $layer $key [lrange $words 2 end]
        }
      }
    }
  }
  close $stream
  return $layers
}

# the allowed ratio at a diffusion area, linear between the table's points
proc pwl_ratio {points diffusion} {
  set ratio [lindex $points 1]
  foreach {d0 r0} [lrange $points 0 end-2] {d1 r1} [lrange $points 2 end] {
    if {$diffusion >= $d0 && $diffusion <= $d1} {
      return [expr {$d1 == $d0 ? $r1 : $r0 + ($r1 - $r0) * ($diffusion - $d0) / ($d1 - $d0)}]
    }
  }
  return [lindex $points end]
}

# metal top and side area on each layer and cut area on each cut layer of
# a net's routing and its port shapes, in um2. The whole net is summed, an
# upper bound on the part joined to the pin when each layer is etched, and
# side walls count both long edges and both ends of every rectangle.
proc net_wire_areas {net layers dbu} {
  set areas {}
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
              lappend rects [list CUT [$layer getName] [$box getDX] [$box getDY]]
            }
          }
        } else {
          lappend rects [list METAL [[$shape getTechLayer] getName] [$shape getDX] [$shape getDY]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list METAL [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
      }
    }
  }
  foreach rect $rects {
    lassign $rect kind layer dx dy
    set width [expr {double($dx) / $dbu}]
    set height [expr {double($dy) / $dbu}]
    if {$kind eq "CUT"} {
      dict set areas ANTENNAPARTIALCUTAREA $layer \
        [expr {[area_sum $areas ANTENNAPARTIALCUTAREA $layer] + $width * $height}]
      continue
    }
    if {![dict exists $layers $layer THICKNESS]} {
      error "no thickness for layer $layer"
    }
    set thickness [dict get $layers $layer THICKNESS]
    dict set areas ANTENNAPARTIALMETALAREA $layer \
      [expr {[area_sum $areas ANTENNAPARTIALMETALAREA $layer] + $width * $height}]
    dict set areas ANTENNAPARTIALMETALSIDEAREA $layer \
      [expr {[area_sum $areas ANTENNAPARTIALMETALSIDEAREA $layer] + 2.0 * ($width + $height) * $thickness}]
  }
  return $areas
}

proc area_sum {areas kind layer} {
  return [expr {[dict exists $areas $kind $layer] ? [dict get $areas $kind $layer] : 0.0}]
}

# gate and diffusion areas of the cell pins on a net
proc net_pin_areas {net cells} {
  set sums {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    foreach key {GATE DIFF} {
      if {[dict exists $cells $master $pin $key]} {
        dict set sums $key [expr {[dict get $sums $key] + [dict get $cells $master $pin $key]}]
      }
    }
  }
  return $sums
}
