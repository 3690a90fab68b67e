set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set design_input $flow_dir/4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
file mkdir $reports

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# global route
# met5 carries only the chip's power mesh. The clock stays on met3 and met4,
# and met1 and met2 give up most of their capacity to pin access.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

proc route_globally {label args} {
  set report $::reports/congestion_$label.rpt
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report -verbose {*}$args} message]} {
    write_db $::flow_dir/5_1_global_route_failed.odb
    error "global route after $label: $message"
  }
  estimate_parasitics -global_routing
  report_corners "global route after $label"
}

# the repair below reroutes each net it changes, and that incremental route
# stopped with GRT-0232 among its unplaced buffers. This first route may
# therefore overflow, and the one after legalisation may not.
route_globally placement -allow_congestion

# repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
route_globally repair

# the second route detours some nets around the crowded channel, so design
# repair runs again on its parasitics and only the nets it changes are routed
# again. A margin above 30% makes this repair reroute thousands of nets one
# buffer at a time, which did not finish in half an hour.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_detours.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "global route after detour repair"

# antennas
# the memories' run-time LEF gives each input a gate area, so the nets into
# them are repaired too
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/antennas_global_route.txt

estimate_parasitics -global_routing
report_corners "before detailed route"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5

# detailed routing starts only within 5% of the period at the slow corner
set wns [sta::worst_slack -corner slow -max]
if {$wns < -0.05 * 12.8} {
  write_db $flow_dir/5_1_global_route.odb
  error [format "setup slack %.3f ns at global route, detailed routing not started" $wns]
}
write_db $flow_dir/5_1_global_route.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# rerouted nets can break the antenna rule again, so every repair round is
# checked, and the stage fails unless the last check is clean
set antenna_nets [check_antennas -report_file $reports/antennas_route_0.txt]
puts "antennas after detailed route: $antenna_nets nets"
# on detailed routes the repair runs one iteration a round (GRT-0121)
for {set round 1} {$antenna_nets > 0 && $round <= 4} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/antennas_route_$round.txt]
  puts "antennas after repair round $round: $antenna_nets nets"
}
if {$antenna_nets > 0} {
  write_db $flow_dir/5_route_antennas.odb
  error "routing: $antenna_nets nets over the antenna ratio after four repair rounds"
}

# the router's own faults stop the stage: further detailed-routing passes
# over a single stub fault into a macro pin raised it from 6 to 8 and 10
proc route_violations {} {
  set stream [open $::reports/route_drc.rpt]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}
if {[route_violations] > 0} {
  write_db $flow_dir/5_route_faults.odb
  error "routing: [route_violations] faults left after detailed routing"
}

write_db $flow_dir/5_route.odb
