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
set stage eco
set work_dir $eco_dir
set rules_dir $kit_update
set db_prefix 5_eco
set opens {}
source [file join [file dirname [info script]] incremental.tcl]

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

# clock insertion delay and skew of clk at the register clock pins
# the arrival property is the latest of both corners, which is the slow one
proc clock_figures {label} {
  set latest -1e9
  set earliest 1e9
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  puts [format "%s: clk insertion %.3f ns, earliest %.3f ns, skew %.3f ns" $label $latest $earliest \
    [expr {$latest - $earliest}]]
}

# banned cells
set replacements [dict create]
set handle [open $kit_update/replacements.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line banned driver load
  dict set replacements $banned [list [$db findMaster $driver] [$db findMaster $load]]
}
close $handle

# kept wiring
proc master_rects {master pin layer} {
  set rects {}
  foreach mterm [$master getMTerms] {
    if {$pin ne "" && [$mterm getName] ne $pin} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $rects
}

proc other_rects {master pin layer} {
  set rects {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $pin} {
      lappend rects {*}[master_rects $master [$mterm getName] $layer]
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

# design point to the cell's own frame, for a cell of master placed at x0 y0
proc cell_point {master x0 y0 orient x y} {
  set lx [expr {$x - $x0}]
  set ly [expr {$y - $y0}]
  if {$orient in {MY R180}} {
    set lx [expr {[$master getWidth] - $lx}]
  }
  if {$orient in {MX R180}} {
    set ly [expr {[$master getHeight] - $ly}]
  }
  return [list $lx $ly]
}

proc design_point {master x0 y0 orient lx ly} {
  if {$orient in {MY R180}} {
    set lx [expr {[$master getWidth] - $lx}]
  }
  if {$orient in {MX R180}} {
    set ly [expr {[$master getHeight] - $ly}]
  }
  return [list [expr {$x0 + $lx}] [expr {$y0 + $ly}]]
}

proc in_rects {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc clear_of {box rects spacing} {
  lassign $box ax0 ay0 ax1 ay1
  foreach rect $rects {
    lassign $rect bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
      return 0
    }
  }
  return 1
}

# every point of a horizontal strip lies on one of the rects
proc covered {x0 x1 y rects} {
  set step 10
  for {set x [expr {min($x0, $x1)}]} {$x <= max($x0, $x1)} {incr x $step} {
    if {![in_rects $x $y $rects]} {
      return 0
    }
  }
  return [in_rects [expr {max($x0, $x1)}] $y $rects]
}

set wire_decoder [odb::dbWireDecoder]

# vias of a net inside a box as {bottom_layer x y}, and the net's met1
# segments. The decoder's opcodes 0 to 2 open a path, 4 and 5 are points,
# 6 and 7 vias and 12 the end.
proc vias_in {net box} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  lassign $box bx0 by0 bx1 by1
  set decoder $::wire_decoder
  $decoder begin $wire
  set point {}
  set layer ""
  set segments {}
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op in {4 5}} {
      set next [lrange [$decoder getPoint] 0 1]
      if {$point ne "" && $layer eq "met1"} {
        lappend segments [concat $point $next]
      }
      set point $next
    } elseif {$op == 7} {
      lassign $point x y
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        lappend found [list [[[$decoder getTechVia] getBottomLayer] getName] $x $y]
      }
    } elseif {$op == 6} {
      lassign $point x y
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        lappend found [list [[[$decoder getVia] getBottomLayer] getName] $x $y]
      }
    }
  }
  return [list $found $segments]
}

proc signal_term {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      return [$mterm getName]
    }
  }
  return ""
}

proc design_rects {master x0 y0 orient rects} {
  set result {}
  foreach rect $rects {
    lassign $rect lx0 ly0 lx1 ly1
    lassign [design_point $master $x0 $y0 $orient $lx0 $ly0] ax ay
    lassign [design_point $master $x0 $y0 $orient $lx1 $ly1] bx by
    lappend result [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
  }
  return $result
}

proc mirrored {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# a plan to put master in place of inst with every routed access point kept:
# {x orient patches}, or "" when none is found
proc keep_plan {inst master} {
  set old [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set box [list $x0 $y0 [expr {$x0 + [$old getWidth]}] [expr {$y0 + [$old getHeight]}]]
  set site [[$master getSite] getWidth]

  # half the mcon and the li1 spacing of the kit's rules, in database units
  set half 85
  set spacing 170

  set pins {}
  foreach direction {INPUT OUTPUT} {
    set old_pin [signal_term $old $direction]
    set new_pin [signal_term $master $direction]
    set net [[$inst findITerm $old_pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [vias_in $net $box] vias segments
    set li1 {}
    set met1 {}
    foreach via $vias {
      lassign $via layer x y
      if {$layer eq "li1"} {
        lappend li1 [list $x $y]
      }
    }
    foreach via $vias {
      lassign $via layer x y
      if {$layer eq "met1" && [list $x $y] ni $li1} {
        lappend met1 [list $x $y]
      }
    }
    if {[llength $li1] + [llength $met1] == 0} {
      return ""
    }
    set old_metal [design_rects $old $x0 $y0 $orient [master_rects $old $old_pin met1]]
    foreach segment $segments {
      lassign $segment sx0 sy0 sx1 sy1
      set inside [expr {[in_rects $sx0 $sy0 $old_metal] || [in_rects $sx1 $sy1 $old_metal]}]
      if {$inside && [list $sx0 $sy0] ni $met1 && [list $sx1 $sy1] ni $met1} {
        return ""
      }
    }
    lappend pins [list $net $old_pin $new_pin $li1 $met1 $old_metal \
      [design_rects $old $x0 $y0 $orient [master_rects $old $old_pin li1]] \
      [design_rects $old $x0 $y0 $orient [master_rects $old $old_pin mcon]]]
  }

  set best ""
  set steps [expr {([$old getWidth] - [$master getWidth]) / $site}]
  foreach new_orient [list $orient [mirrored $orient]] {
    for {set step 0} {$step <= $steps} {incr step} {
      set nx [expr {$x0 + $step * $site}]
      set nx1 [expr {$nx + [$master getWidth]}]
      set patches {}
      set ok 1
      foreach pin $pins {
        lassign $pin net old_pin new_pin li1 met1 old_metal old_li1 old_mcons
        set own [design_rects $master $nx $y0 $new_orient [master_rects $master $new_pin li1]]
        set others [design_rects $master $nx $y0 $new_orient [other_rects $master $new_pin li1]]
        foreach point $li1 {
          lassign $point x y
          set square [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          if {[in_rects $x $y $own] && [clear_of $square $others $spacing]} {
            continue
          }
          # an access point left outside the new cell is joined to it by a
          # li1 strip over the old pin's own li1
          set joined 0
          if {$x < $nx || $x > $nx1} {
            set edge [expr {$x < $nx ? $nx : $nx1}]
            foreach rect $own {
              lassign $rect rx0 ry0 rx1 ry1
              if {$y - $half < $ry0 - 10 || $y + $half > $ry1 + 10} {
                continue
              }
              set target [expr {$x < $nx ? $rx0 + $half : $rx1 - $half}]
              if {abs($target - $edge) > 600} {
                continue
              }
              set strip [list [expr {min($x, $target) - $half}] [expr {$y - $half}] [expr {max($x, $target) + $half}] [expr {$y + $half}]]
              if {[covered $x $edge $y $old_li1] && [clear_of $strip $others $spacing]} {
                lappend patches [list li1 $net $x $y $target $y]
                set joined 1
                break
              }
            }
          }
          if {!$joined} {
            set ok 0
          }
        }
        foreach point $met1 {
          lassign $point x y
          set joined 0
          foreach mcon [lsort -real -index 0 $old_mcons] {
            lassign $mcon mx0 my0 mx1 my1
            set mx [expr {($mx0 + $mx1) / 2}]
            set my [expr {($my0 + $my1) / 2}]
            if {$my != $y} {
              continue
            }
            set square [list [expr {$mx - $half}] [expr {$my - $half}] [expr {$mx + $half}] [expr {$my + $half}]]
            if {[in_rects $mx $my $own] && [clear_of $square $others $spacing] && [covered $x $mx $y $old_metal]} {
              lappend patches [list met1 $net $x $y $mx $my]
              set joined 1
              break
            }
          }
          if {!$joined} {
            set ok 0
          }
        }
      }
      if {$ok && ($best eq "" || [llength $patches] < [llength [lindex $best 2]])} {
        set best [list $nx $new_orient $patches]
      }
    }
  }
  return $best
}

proc apply_patch {patch} {
  lassign $patch kind net x y tx ty
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $kind] ROUTED
  $encoder addPoint $x $y
  if {$tx != $x || $ty != $y} {
    $encoder addPoint $tx $ty
  }
  if {$kind eq "met1"} {
    $encoder addTechVia [$tech findVia L1M1_PR]
  }
  $encoder end
}

# the timer crashes on swapMaster from a cell without Liberty, so the
# instance is made again under its own name
proc rebuild {inst master x orient} {
  set name [$inst getName]
  set banned [[$inst getMaster] getName]
  set y [lindex [$inst getLocation] 1]
  set connections {}
  foreach direction {INPUT OUTPUT} {
    set iterm [$inst findITerm [signal_term [$inst getMaster] $direction]]
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [signal_term $master $direction] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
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

# every banned cell is replaced in its own place, which keeps the clock
# tree's structure and the frozen global route valid. A cell whose routed
# access points all land on the new cell's pins, with short patches along
# the old pins' own metal, keeps its nets' wires. The nets of the others lose
# their wires and are routed again inside their frozen route guides, which
# keeps the clock nets' non-default rule and length.
set plans {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  set banned [[$inst getMaster] getName]
  if {![dict exists $replacements $banned]} {
    continue
  }
  lassign [dict get $replacements $banned] driver load
  set output [[$inst findITerm [signal_term [$inst getMaster] OUTPUT]] getNet]
  set master [expr {$output eq "NULL" ? $load : $driver}]
  set plan [keep_plan $inst $master]
  if {$plan eq ""} {
    set site [[$master getSite] getWidth]
    set shift [expr {([[$inst getMaster] getWidth] - [$master getWidth]) / $site / 2 * $site}]
    set plan [list [expr {[lindex [$inst getLocation] 0] + $shift}] [$inst getOrient] {}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set rerouted [[$iterm getNet] getName] 1
      }
    }
  }
  lappend plans [list $inst $master $plan]
}

set kept 0
set patched 0
set tech [$db getTech]
set guide_box [odb::Rect]
foreach item $plans {
  lassign $item inst master plan
  lassign $plan x orient patches
  set inst [rebuild $inst $master $x $orient]
  set own 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $rerouted [[$iterm getNet] getName]]} {
      set own 0
    }
  }
  incr kept $own
  foreach patch $patches {
    if {![dict exists $rerouted [[lindex $patch 1] getName]]} {
      apply_patch $patch
      incr patched
    }
  }

  # the pin layers are guided over the new cell, which may reach past the
  # old cell's guides
  set box [$inst getBBox]
  $guide_box init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $rerouted [$net getName]]} {
      foreach layer {li1 met1 met2} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $guide_box 0
      }
    }
  }
}
set ndr 0
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
}
global_connect

# the SDC's port budgets refer to a register clock pin near the mean clock
# arrival, which it finds only once every clock cell has a timing view
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco: [llength $plans] banned cells replaced in place, $kept of them with their wires and $patched access patches"
puts "eco: [dict size $rerouted] nets to route in their frozen guides, $ndr of them with a non-default rule"
check_placement -verbose
route_checked
write_db $eco_dir/5_eco_round0.odb

# steiner estimates for the nets that the repair makes, while every routed
# net keeps its extracted parasitics. Without a source of estimates the
# repair sized its new buffers on a wire load model (EST-0027), chose
# clkbuf_2 and buf_6 for nets of 200 to 450 um, and each round left new
# slew misses behind (22, 153 and 57 pins after rounds 0 to 2).
estimate_parasitics -placement

# repair_design leaves a net whose route runs far longer than its Steiner
# estimate as it is, so such a net gets one buffer halfway from its driver to
# the loads over the limit
set splits 0
proc split_long_nets {report} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set loads [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "eco: $inst_name of the slew report is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {[string match *diode* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend loads [$net getName] $iterm $inst_name/$pin_name
  }
  dict for {name members} $loads {
    set driver [[$::block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found x0 y0
    set xs {}
    set ys {}
    set pins {}
    foreach {iterm pin} $members {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend pins $pin
    }
    set x [expr {($x0 + ([tcl::mathop::+ {*}$xs] / [llength $xs])) / 2000.0}]
    set y [expr {($y0 + ([tcl::mathop::+ {*}$ys] / [llength $ys])) / 2000.0}]
    incr ::splits
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_long_net_buffer_$::splits -net_name eco_long_net_$::splits
    puts [format "eco: %s split at %.1f %.1f um for %d loads" $name $x $y [llength $pins]]
  }
}

# repair on extracted parasitics
# the repair is repeated on each routed result, because nets that it makes
# carry only their estimate until the next extraction
proc repair {label} {
  # repair_design buffers a new net for its Steiner length, and chose drive-1
  # buffers for nets that the router then led around the macros (clkbuf_1 at
  # 0.13 pF and 2.3 ns), so drive 1 is left out while it runs
  # a margin of 20% took 349 resized cells and 59 buffers on the first round
  # and 1,028 nets to route again, while 10% takes about 50 cells
  set weak [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
  set_dont_use $weak
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $weak
  split_long_nets $::reports/eco_unrepaired_[string map {" " _} $label].rpt
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  report_corners "$label, repaired"
}

# the detailed router moves the wires of routed neighbours, and the
# extraction then finds some trunk and spine nets open. Such a net loses its
# wires only after the incremental global route, so that its frozen guides
# and non-default rule stay as they are, and the detailed route connects it
# again inside them.
proc reroute_open {names} {
  foreach name $names {
    set net [$::block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "eco: open net $name is not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_checked
}

# antennas
# rerouted nets can break the rule again, so repair and routing repeat. The
# repair's own global route must accept the channel's congestion, or the
# router stops with DRT-0352. It runs in every repair round, because the
# diodes load the long nets of the channel and the next extraction must see
# them: added after the last round, twelve diodes on one repair buffer's net
# gave 3.1 ns of slew.
proc antennas {} {
  set antennas [check_antennas -report_file $::reports/antennas_eco.txt]
  for {set round 0} {$round < 3 && $antennas > 0} {incr round} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # the antenna repair takes a FIXED wire for one that it must build and
    # stops with ANT-0016, so the trunk and spine nets are ROUTED meanwhile
    set_clock_wires ROUTED
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
    set_clock_wires FIXED
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    route_checked
    set antennas [check_antennas -report_file $::reports/antennas_eco.txt]
  }
  if {$antennas > 0} {
    error "eco: $antennas nets break an antenna rule after three repair rounds"
  }
}

set rounds $::env(ECO_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  extract round$round $eco_dir/5_eco_round[expr {$round - 1}].odb
  report_corners "round $round extracted"
  clock_figures "round $round extracted"

  set open_names [open_nets $eco_dir/round${round}_slow.spef]
  puts "eco: [llength $open_names] open nets after round [expr {$round - 1}]: [lrange $open_names 0 19]"
  if {[violations "round $round extracted"] == 0 && [llength $open_names] == 0} {
    break
  }

  # without -allow_congestion the incremental route rips up and reroutes
  # about 12,000 nets of the crowded channel, whose detailed wires then short
  set before [snapshot]
  global_route -start_incremental -allow_congestion
  repair "round $round"
  legalize [lindex $before 0]
  clear_changed $before
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_round$round.rpt
  reroute_open $open_names
  antennas
  write_db $eco_dir/5_eco_round$round.odb
}
if {[check_antennas -report_file $reports/antennas_eco.txt] > 0} {
  error "eco: nets break an antenna rule after the last repair round"
}

# open nets after the last detailed route
for {set pass 1} {$pass <= 2} {incr pass} {
  write_db $eco_dir/5_eco_open$pass.odb
  extract open$pass $eco_dir/5_eco_open$pass.odb
  set open_names [open_nets $eco_dir/open${pass}_slow.spef]
  puts "eco: [llength $open_names] open nets before fill, pass $pass: [lrange $open_names 0 19]"
  if {[llength $open_names] == 0} {
    break
  }
  reroute_open $open_names
}

# fill and final views
filler_placement $fill_masters
check_placement -verbose
global_connect
puts "eco: [set_clock_wires ROUTED] trunk and spine nets set back to ROUTED"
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
clock_figures "eco extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold.rpt
set opens [open_nets $eco_dir/final_slow.spef]
set unrouted [unrouted_nets]
set failures [violations "eco extracted"]
set stream [open $reports/eco_route_drc.rpt]
set faults [regexp -all {violation type} [read $stream]]
close $stream
set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(KIT_UPDATE_BANNED)} {
    lappend left [$inst getName]
  }
}
puts "eco: [llength $opens] open and [llength $unrouted] unrouted nets, $faults router faults, [llength $left] banned instances"
if {$failures > 0 || [llength $opens] > 0 || [llength $unrouted] > 0 || $faults > 0 || [llength $left] > 0} {
  error "eco: the ECO database is not clean: $failures violations on extracted parasitics, [llength $opens] open nets [lrange $opens 0 19], [llength $unrouted] unrouted nets, $faults router faults, [llength $left] banned instances [lrange $left 0 9]"
}
