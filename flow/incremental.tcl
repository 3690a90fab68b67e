# Procedures shared by the stages that change a routed database in place:
# the post-route repair of the frozen block and the kit-update ECO.
# The calling script sets ::stage (the name in messages), ::work_dir (spef,
# scripts and intermediate databases), ::rules_dir (extraction rules),
# ::threads, ::reports, ::block, ::fill_masters and ::opens.

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# parasitics with the extraction rules in ::rules_dir
# extraction drops the router's patches from the database, so it runs in a
# session of its own on a written copy
proc extract {tag database} {
  set script $::work_dir/extract_$tag.tcl
  set handle [open $script w]
  puts $handle "read_db $database"
  puts $handle "define_process_corner -ext_model_index 0 X"
  foreach {corner rules} {slow max fast min} {
    puts $handle "extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre"
    puts $handle "write_spef $::work_dir/${tag}_$corner.spef"
  }
  close $handle
  exec openroad -exit -no_init -threads $::threads -log $::work_dir/logs/extract_$tag.log $script > /dev/null
  foreach corner {slow fast} {
    read_spef -corner $corner $::work_dir/${tag}_$corner.spef
  }
}

# a net is open when its pins do not meet in one piece of its extracted
# resistor network
proc open_nets {spef} {
  set opens {}
  set handle [open $spef]
  set section {}
  set net {}
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\*D_NET *" {
        set net [lindex $line 1]
        set pins {}
        set section {}
        array unset parent
      }
      "\*CONN" - "\*CAP" - "\*RES" {
        set section $line
      }
      "\*END" {
        if {[llength $pins] > 1} {
          set roots {}
          foreach pin $pins {
            set node $pin
            while {[info exists parent($node)]} {
              set node $parent($node)
            }
            dict set roots $node 1
          }
          if {[dict size $roots] > 1} {
            lappend opens $net
          }
        }
        set section {}
      }
      default {
        if {$section eq "*CONN" && [string match {\*[IP] *} $line]} {
          lappend pins [lindex $line 1]
        } elseif {$section eq "*RES" && [llength $line] == 4} {
          set ends {}
          foreach node [lrange $line 1 2] {
            while {[info exists parent($node)]} {
              set node $parent($node)
            }
            lappend ends $node
          }
          if {[lindex $ends 0] ne [lindex $ends 1]} {
            set parent([lindex $ends 0]) [lindex $ends 1]
          }
        }
      }
    }
  }
  close $handle

  set names [dict create]
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[string match {\*NAME_MAP} $line]} {
      continue
    }
    if {[string match {\*PORTS} $line] || [string match {\*D_NET *} $line]} {
      break
    }
    if {[string match {\*[0-9]* *} $line]} {
      dict set names [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  set result {}
  foreach net $opens {
    lappend result [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
  }
  return $result
}

proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc violations {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  puts "$label: $slew slew, $cap capacitance, $setup setup and $hold hold violations"
  return [expr {$slew + $cap + $setup + $hold}]
}

# cells that keep their master and place since the last route are locked
# while the legalizer runs, so that only new and resized cells move
proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# every net whose pins changed or whose cells changed or moved since the
# last route loses its wires
proc clear_changed {before} {
  lassign $before cells nets
  foreach name $::opens {
    set net [$::block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "$::stage: open net $name is not found"
    }
    dict set nets [$net getName] {}
  }
  set ::opens {}
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::fill_masters} {
      continue
    }
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
      dict set touched $name 1
    }
  }
  set cleared 0
  set ndr 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr cleared
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr
      }
    }
  }
  puts "$::stage: [dict size $touched] cells new, resized or moved, $cleared nets to route, $ndr of them with a non-default rule"
  return $cleared
}

# a routed block can stop the router with DRT-1231 on a pin of a net that was
# not touched; that net's wires are then removed and the route is run again
proc route_details {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/${::stage}_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set iterm [$::block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {$attempt >= 6 || [llength $nets] == 0} {
      error "$::stage: detailed route: $message"
    }
    foreach net [lsort -unique $nets] {
      puts "$::stage: removing the wires of [$net getName] after DRT-1231"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    error "$::stage: [llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 19]"
  }
}


# trunk and spine wires
# while the detailed router repairs the neighbours of a routed trunk or spine
# net, it now and then writes one of that net's segments back as a single
# point, and the net is then open in the database itself. Those nets are
# marked FIXED once they are whole, since the router never changes a FIXED
# wire, and are set back to ROUTED before the final database is written.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 {lappend ops [list path [$decoder getLayer]]}
      1 {lappend ops [list junction [$decoder getJunctionValue]]}
      4 {lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]}
      5 {lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]}
      6 {lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]}
      7 {lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]}
      8 {
        # getRect takes output arguments, which Tcl cannot pass
        set id [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      }
      9 {lappend ops [list iterm [$decoder getITerm]]}
      10 {lappend ops [list bterm [$decoder getBTerm]]}
      11 {lset ops end [linsert [lindex $ops end] end [$decoder getRule]]}
      default {error "$::stage: the wire of [$net getName] holds opcode $op, which set_wire_type cannot copy"}
    }
  }
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  foreach item $ops {
    set values [lassign $item kind]
    switch -- $kind {
      path - junction {
        lassign $values start rule
        if {$kind eq "junction"} {
          set start [dict get $ids $start]
        }
        if {$rule eq ""} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type $rule
        }
      }
      point {dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]}
      via {dict set ids [lindex $values 0] [$encoder addVia [lindex $values 1]]}
      tech_via {dict set ids [lindex $values 0] [$encoder addTechVia [lindex $values 1]]}
      rect {$encoder addRect {*}$values}
      iterm {$encoder addITerm [lindex $values 0]}
      bterm {$encoder addBTerm [lindex $values 0]}
    }
  }
  $encoder end
  $net setWireType $type
}

proc set_clock_wires {type} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [$net getWireType] ne $type} {
      set_wire_type $net $type
      incr count
    }
  }
  return $count
}

# nets with a path of one point and no via, which is a lost segment
proc broken_nets {} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    set points -1
    set vias 0
    while {1} {
      set op [$decoder next]
      if {$op in {0 1 2 3 12}} {
        if {$points >= 0 && $points < 2 && $vias == 0} {
          lappend names [$net getName]
          break
        }
        if {$op == 12} {
          break
        }
        set points 0
        set vias 0
      } elseif {$op in {4 5}} {
        incr points
      } elseif {$op in {6 7 8}} {
        incr vias
      }
    }
  }
  return $names
}

# a net that lost a segment loses its wires and is routed again in its
# guides, a fixed net that the router reports in a fault is set free to be
# mended, and every whole trunk and spine net is then fixed
proc route_checked {} {
  for {set attempt 1} {1} {incr attempt} {
    route_details
    set broken [broken_nets]
    set stream [open $::reports/${::stage}_route_drc.rpt]
    set stuck {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWireType] eq "FIXED"} {
        lappend stuck $net
      }
    }
    close $stream
    set stuck [lsort -unique $stuck]
    puts "$::stage: [llength $broken] nets with a lost segment and [llength $stuck] fixed nets in router faults: [lrange $broken 0 19]"
    if {[llength $broken] + [llength $stuck] == 0} {
      break
    }
    if {$attempt >= 3} {
      error "$::stage: [llength $broken] nets lose a segment and [llength $stuck] fixed nets stay in router faults after three detailed routes"
    }
    foreach name $broken {
      set net [$::block findNet $name]
      odb::dbWire_destroy [$net getWire]
    }
    foreach net $stuck {
      set_wire_type $net ROUTED
    }
  }
  puts "$::stage: [set_clock_wires FIXED] trunk and spine nets fixed"
}
