set eco_dir $::env(ECO_DIR)
set kit_update $::env(KIT_UPDATE)
set reports $eco_dir/reports
set design_input $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $kit_update/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $reports

# parasitics of the frozen block with the updated rules
# extraction drops the router's patches from the database, so it runs in a
# session of its own
set extraction $eco_dir/extract_start.tcl
set handle [open $extraction w]
puts $handle "read_db $design_input"
puts $handle "define_process_corner -ext_model_index 0 X"
foreach {corner rules} {slow max fast min} {
  puts $handle "extract_parasitics -ext_model_file $kit_update/rules.openrcx.sky130A.$rules.calibre"
  puts $handle "write_spef $eco_dir/start_$corner.spef"
}
close $handle
exec openroad -exit -no_init -threads 1 -log $eco_dir/logs/extract_start.log $extraction > /dev/null
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/start_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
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

# state of the frozen block
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set start_cells [$inst getName] [cell_state $inst]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# cells that keep their master and place are locked while the legalizer runs,
# so that only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers

# global route
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

report_corners "updated kit, frozen cells"

# without -allow_congestion the incremental route rips up and reroutes about
# 12,000 nets of the crowded channel, whose detailed wires then short
global_route -start_incremental -allow_congestion

# banned cells
# a drive-16 cell is resized to the largest allowed drive of its family. A
# delay cell becomes a chain of buffers of about its delay, its own instance
# resized to the last stage, and hold repair below takes up the difference.
set replacements [dict create]
set handle [open $kit_update/replacements.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line banned target stages
  dict set replacements $banned [list [$db findMaster $target] $stages]
}
close $handle

set replaced 0
set stages_added 0
foreach inst [$block getInsts] {
  set banned [[$inst getMaster] getName]
  if {![dict exists $replacements $banned]} {
    continue
  }
  lassign [dict get $replacements $banned] master stages

  # the timer crashes on swapMaster from a cell without Liberty, so the
  # instance is made again under its own name
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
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
  incr replaced

  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set upstream [$input getNet]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set name [format "%s_stage%d" [$inst getName] $stage]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $upstream
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set upstream $net
    incr stages_added
  }
  $input disconnect
  $input connect $upstream
}
puts "eco: $replaced banned cells replaced, $stages_added chain stages added"
global_connect
report_corners "updated kit, banned cells replaced"

# repair with the added wire capacitance
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
report_corners "updated kit, repaired"
legalize
check_placement -verbose
global_connect

# nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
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
    incr rerouted
  }
}
puts "eco: [dict size $touched] cells new, resized or moved, $rerouted nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
write_db $eco_dir/5_1_eco_global_route.odb

# detailed route
# a routed block can stop the router with DRT-1231 on a pin of a net that was
# not touched; that net's wires are then removed and the route is run again
proc route_details {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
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
}
route_details

# antennas
# rerouted nets can break the rule again, so repair and routing repeat. The
# repair's own global route must accept the channel's congestion, or the
# router stops with DRT-0352.
set rounds 3
set violations [check_antennas -report_file $reports/antennas_eco.txt]
for {set round 0} {$round < $rounds && $violations > 0} {incr round} {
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
  set violations [check_antennas -report_file $reports/antennas_eco.txt]
}
if {$violations > 0} {
  error "eco: $violations nets break an antenna rule after $rounds repair rounds"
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

# parasitics with the updated rules, slow corner first
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $kit_update/rules.openrcx.sky130A.$rules.calibre
  write_spef $eco_dir/6_final_$corner.spef
}
file copy -force $eco_dir/6_final_slow.spef $eco_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/6_final_$corner.spef
}
report_corners "eco extracted"
report_check_types -max_slew -max_capacitance -violators
