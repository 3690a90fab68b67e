# Procedures shared by the stages that change a routed database in place:
# the post-route repair of the frozen block and the kit-update ECO.
# The calling script sets ::stage (the name in messages), ::work_dir (spef,
# scripts and intermediate databases), ::rules_dir (extraction rules),
# ::db_prefix, ::threads, ::reports, ::block, ::fill_masters and ::opens.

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

proc route {tag before} {
  clear_changed $before
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/congestion_$tag.rpt
  route_details
  write_db $::work_dir/${::db_prefix}_$tag.odb
}
