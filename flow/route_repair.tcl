# Post-route repair of the frozen block
# The detailed router detours some long nets of the crowded channel beyond
# the margin that the repair on global-route parasitics allowed, and their
# slew at ss then broke the 0.5 ns limit. This stage extracts the routed block
# with the kit's rules, repairs on those parasitics, legalizes only the new
# and resized cells, and routes again only the nets that changed. It repeats
# until the extraction shows no violation, and fails otherwise.
# The trunk and spine nets are held FIXED around each detailed route, as in
# the ECO stage: in run 7, while it routed their neighbours, the router
# rewrote clock_trunk_net_1 and clock_spine_net_4 largely on met1, which
# raised their resistance about four times and the trunk from 0.518 to
# 0.573 ns/mm.
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set design_input $flow_dir/5_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
file mkdir $reports

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set threads [ord::thread_count]
set stage route_repair
set work_dir $flow_dir/route_repair
set rules_dir $::env(RULES_DIR)
set db_prefix 5_2_repair
set opens {}
source [file join [file dirname [info script]] incremental.tcl]
file mkdir $work_dir/logs

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35

# met3 and met4 keep their full capacity in the incremental route, as in the
# ECO, so that clock nets keep their non-default rule
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

# rerouted nets can break the antenna rule again, and the router's own
# faults stop the stage
proc antennas_and_faults {} {
  set antennas [check_antennas -report_file $::reports/antennas_route_repair.txt]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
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
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    set_clock_wires FIXED
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    route_checked
    set antennas [check_antennas -report_file $::reports/antennas_route_repair.txt]
  }
  if {$antennas > 0} {
    error "$::stage: $antennas nets over the antenna ratio after three repair rounds"
  }
  set stream [open $::reports/${::stage}_route_drc.rpt]
  set faults [regexp -all {violation type} [read $stream]]
  close $stream
  if {$faults > 0} {
    error "$::stage: $faults router faults left after detailed routing"
  }
}

# repair_design places its buffers along the placement's Steiner estimate,
# so it leaves a net whose route runs far longer than that estimate as it is
# (a 438 um net round a macro stayed at 0.50 ns through two rounds). Such a
# net gets one buffer on its route guides, at the point off the macros that
# lies about as far from the driver as from the loads over the limit.
# The straight midpoint of that net fell on the macro, and the legalizer put
# the buffer back beside the driver.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# points every 20 um along a guide's long side
proc guide_points {box} {
  set step [expr {20 * [$::block getDbUnitsPerMicron]}]
  set points {}
  if {[$box dx] >= [$box dy]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      lappend points $x $y
    }
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
      lappend points $x $y
    }
  }
  return $points
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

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
      error "$::stage: $inst_name of the slew report is not in the database"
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
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach guide [[$::block findNet $name] getGuides] {
      set box [$guide getBox]
      foreach {gx gy} [guide_points $box] {
        if {[inside_macro $gx $gy]} {
          continue
        }
        set balance [expr {abs(abs($gx - $x0) + abs($gy - $y0) - abs($gx - $x1) - abs($gy - $y1))}]
        if {$best eq "" || $balance < [lindex $best 0]} {
          set best [list $balance $gx $gy]
        }
      }
    }
    if {$best eq ""} {
      set best [list 0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set x [expr {[lindex $best 1] / 1000.0}]
    set y [expr {[lindex $best 2] / 1000.0}]
    incr ::splits
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name long_net_buffer_$::splits -net_name long_net_$::splits
    puts [format "%s: %s split at %.1f %.1f um for %d loads" $::stage $name $x $y [llength $pins]]
  }
}

# Steiner estimates for the nets that the repair makes, while every routed
# net keeps its extracted parasitics. Without a source of estimates the
# repair sized its new buffers on a wire load model (EST-0027), and in run 7
# each round left new slew misses behind (30, 10, 4 and 1 pins).
estimate_parasitics -placement

# the routing stage leaves the trunk and spine nets whole
puts "$stage: [set_clock_wires FIXED] trunk and spine nets fixed"

set rounds $::env(ROUTE_REPAIR_ROUNDS)
set database $design_input
for {set round 1} {1} {incr round} {
  extract round$round $database
  report_corners "routed, extracted, round $round"
  set opens [open_nets $work_dir/round${round}_slow.spef]
  puts "$stage: [llength $opens] open nets: [lrange $opens 0 19]"
  set failures [violations "routed, extracted, round $round"]
  report_check_types -max_slew -max_capacitance -violators > $reports/route_repair_electrical_$round.rpt
  if {$failures == 0 && [llength $opens] == 0} {
    break
  }
  if {$round > $rounds} {
    error "$stage: $failures violations and [llength $opens] open nets left after $rounds rounds"
  }

  # a 10% margin on slew and capacitance against the extraction's spread
  # from sign-off's; timing is repaired only where it fails, since hold
  # repair with a margin would add buffers across the block
  set before [snapshot]
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 10 -cap_margin 10
  split_long_nets $reports/route_repair_unrepaired_$round.rpt
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin 0.02
  }
  if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin 0.02
  }
  legalize [lindex $before 0]
  clear_changed $before
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_round$round.rpt
  route_checked
  antennas_and_faults
  set database $work_dir/${db_prefix}_round$round.odb
  write_db $database
}

# the database is written from a session that ran no extraction, so it keeps
# the router's patches
puts "$stage: [set_clock_wires ROUTED] trunk and spine nets set back to ROUTED"
write_db $flow_dir/5_2_repair.odb
