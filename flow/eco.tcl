set eco_dir $::env(ECO_DIR)
set kit_update $::env(KIT_UPDATE)
set reports $eco_dir/reports
set design_input $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $kit_update/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set threads $::env(ECO_THREADS)

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# parasitics with the updated rules
# extraction drops the router's patches from the database, so it runs in a
# session of its own on a written copy
proc extract {tag database} {
  set script $::eco_dir/extract_$tag.tcl
  set handle [open $script w]
  puts $handle "read_db $database"
  puts $handle "define_process_corner -ext_model_index 0 X"
  foreach {corner rules} {slow max fast min} {
    puts $handle "extract_parasitics -ext_model_file $::kit_update/rules.openrcx.sky130A.$rules.calibre"
    puts $handle "write_spef $::eco_dir/${tag}_$corner.spef"
  }
  close $handle
  exec openroad -exit -no_init -threads $::threads -log $::eco_dir/logs/extract_$tag.log $script > /dev/null
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/${tag}_$corner.spef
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

set start [snapshot]
extract start $design_input
report_corners "updated kit, frozen cells"
violations "updated kit, frozen cells"

remove_fillers

# global route
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35

# met3 and met4 keep their full capacity, because with the flow's 0.1 the
# incremental route dropped the non-default rule of seven trunk and spine
# nets (GRT-0273) and detoured them
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# without -allow_congestion the incremental route rips up and reroutes about
# 12,000 nets of the crowded channel, whose detailed wires then short
global_route -start_incremental -allow_congestion

# banned cells
set replacements [dict create]
set handle [open $kit_update/replacements.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line banned target stages
  dict set replacements $banned [list [$db findMaster $target] $stages]
}
close $handle

# the timer crashes on swapMaster from a cell without Liberty, so the
# instance is made again under its own name
proc rebuild {inst master} {
  set name [$inst getName]
  set banned [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin after the change from $banned to [$master getName]"
    }
    $iterm connect $net
  }
  return $inst
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no $direction pin"
}

# a drive-16 cell becomes two drive-8 cells side by side, each driving the
# loads of one half of the net's extent, so that the stage delay and the
# clock tree's balance stay close to the frozen block's
proc split {inst master} {
  set inst [rebuild $inst $master]
  set name [$inst getName]_split
  set twin [odb::dbInst_create $::block $master $name]
  lassign [$inst getLocation] x y
  $twin setOrient [$inst getOrient]
  $twin setLocation [expr {$x + [$master getWidth]}] $y
  $twin setPlacementStatus PLACED
  [signal_pin $twin input] connect [[signal_pin $inst input] getNet]

  # a dummy load of the clock tree drives nothing and is doubled as it is
  set output [[signal_pin $inst output] getNet]
  if {$output eq "NULL"} {
    return 1
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]

  set net [odb::dbNet_create $::block [$output getName]_split]
  $net setSigType [$output getSigType]
  if {[$output getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$output getNonDefaultRule]
  }
  [signal_pin $twin output] connect $net
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  return 1
}

# a delay cell becomes a chain of buffers of about its delay, its own
# instance taking the last stage
proc chain {inst master stages} {
  set inst [rebuild $inst $master]
  set input [signal_pin $inst input]
  set upstream [$input getNet]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set name [format "%s_stage%d" [$inst getName] $stage]
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [signal_pin $buffer input] connect $upstream
    [signal_pin $buffer output] connect $net
    set upstream $net
  }
  $input disconnect
  $input connect $upstream
  return [expr {$stages - 1}]
}

set replaced 0
set splits 0
set stages_added 0
foreach inst [$block getInsts] {
  set banned [[$inst getMaster] getName]
  if {![dict exists $replacements $banned]} {
    continue
  }
  lassign [dict get $replacements $banned] master stages
  incr replaced
  if {[regexp {^(sky130_fd_sc_hd__(clkinv|clkbuf|buf|inv|bufinv|bufbuf))_16$} $banned -> family]} {
    set half_master [$db findMaster ${family}_8]
    set net [[signal_pin $inst output] getNet]
    set loads 2
    if {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads < 2} {
      rebuild $inst $master
    } else {
      incr splits [split $inst $half_master]
    }
  } else {
    incr stages_added [chain $inst $master $stages]
  }
}
global_connect
puts "eco: $replaced banned cells replaced, $splits split in two, $stages_added chain stages added"
report_corners "updated kit, banned cells replaced"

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
      error "eco: open net $name is not found"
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
  puts "eco: [dict size $touched] cells new, resized or moved, $cleared nets to route, $ndr of them with a non-default rule"
  return $cleared
}

# a routed block can stop the router with DRT-1231 on a pin of a net that was
# not touched; that net's wires are then removed and the route is run again
proc route_details {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 1} message]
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
      error "eco: detailed route: $message"
    }
    foreach net [lsort -unique $nets] {
      puts "eco: removing the wires of [$net getName] after DRT-1231"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 19]"
  }
}

proc route {tag before} {
  clear_changed $before
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/congestion_$tag.rpt
  route_details
  write_db $::eco_dir/5_eco_$tag.odb
}

# repair on extracted parasitics
# nets made by the repair have no parasitics until the next extraction
# (EST-0027), so the repair is repeated on each routed result
proc repair {label} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.1
  report_corners "$label, repaired"
}

# the split clock nets lose their parasitics and are timed on wire load until
# the first extraction, which gives false skew, so timing repair waits for it
set opens {}
repair_design -slew_margin 20 -cap_margin 20
report_corners "updated kit, start parasitics, design repaired"
legalize [lindex $start 0]
route round0 $start

set rounds $::env(ECO_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  extract round$round $eco_dir/5_eco_round[expr {$round - 1}].odb
  report_corners "round $round extracted"

  # open nets are routed again with the repaired ones
  set opens [open_nets $eco_dir/round${round}_slow.spef]
  puts "eco: [llength $opens] open nets after round [expr {$round - 1}]: [lrange $opens 0 19]"
  if {[violations "round $round extracted"] == 0 && [llength $opens] == 0} {
    break
  }
  set before [snapshot]
  global_route -start_incremental -allow_congestion
  repair "round $round"
  legalize [lindex $before 0]
  route round$round $before
}

# antennas
# rerouted nets can break the rule again, so repair and routing repeat. The
# repair's own global route must accept the channel's congestion, or the
# router stops with DRT-0352.
set antenna_rounds 3
set antennas [check_antennas -report_file $reports/antennas_eco.txt]
for {set round 0} {$round < $antenna_rounds && $antennas > 0} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route_details
  set antennas [check_antennas -report_file $reports/antennas_eco.txt]
}
if {$antennas > 0} {
  error "eco: $antennas nets break an antenna rule after $antenna_rounds repair rounds"
}

# fill and final views
filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_dir/6_final.v

# final check on extracted parasitics
extract final $eco_dir/6_final.odb
file copy -force $eco_dir/final_slow.spef $eco_dir/6_final.spef
report_corners "eco extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold.rpt
set opens [open_nets $eco_dir/final_slow.spef]
set unrouted [unrouted_nets]
set failures [violations "eco extracted"]
puts "eco: [llength $opens] open and [llength $unrouted] unrouted nets"
if {$failures > 0 || [llength $opens] > 0 || [llength $unrouted] > 0} {
  error "eco: the ECO database is not clean on extracted parasitics: $failures violations, [llength $opens] open nets [lrange $opens 0 19], [llength $unrouted] unrouted nets"
}
