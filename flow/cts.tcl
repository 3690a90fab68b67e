set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/3_place.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_count 0

proc master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc add_buffer {prefix master x y input output} {
  set name [format "%s_%d" $prefix [incr ::buffer_count]]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc location {object} {
  if {[string match *dbInst* $object]} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$object getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc move {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# groups of at most capacity items within diameter, cut along the longer
# side in proportion to the groups each part needs; each item is {object x y}
proc split_groups {items capacity diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $capacity && max($width, $height) <= $diameter} {
    return [list $items]
  }
  set parts [expr {max(2, ($count + $capacity - 1) / $capacity)}]
  set first [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  return [concat [split_groups [lrange $sorted 0 $first-1] $capacity $diameter] \
    [split_groups [lrange $sorted $first end] $capacity $diameter]]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# one driver for each group, driving the group's inputs from a new net
proc drive_groups {prefix master items capacity diameter input} {
  set drivers {}
  foreach group [split_groups $items $capacity $diameter] {
    lassign [centre $group] x y
    set net [add_net [format "%s_net_%d" $prefix [expr {$::buffer_count + 1}]]]
    set driver [add_buffer $prefix $master $x $y $input $net]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$driver findITerm A] $x $y]
  }
  return $drivers
}

# floorplan geometry by query
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set south_top 1e9
set north_bottom -1e9
set macro_west 1e9
set columns {}
set spans {}
foreach memory $memories {
  set box [$memory getBBox]
  set macro_west [expr {min($macro_west, [microns [$box xMin]])}]
  if {[$memory getOrient] eq "R0"} {
    set south_top [expr {min($south_top, [microns [$box yMax]])}]
    lappend columns [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
  } else {
    set north_bottom [expr {max($north_bottom, [microns [$box yMin]])}]
  }
}
set columns [lsort -real $columns]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set halo $::env(MACRO_HALO)

proc column_of {x} {
  set best 0
  for {set k 1} {$k < [llength $::columns]} {incr k} {
    if {abs($x - [lindex $::columns $k]) < abs($x - [lindex $::columns $best])} {
      set best $k
    }
  }
  return $best
}

# sinks of the core clock
set clock_net [$block findNet clk]
set flops {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match *dlclkp* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend flops [list $iterm {*}[location $iterm]]
  }
}
puts [format "clock tree: %d flops, %d clock gates, %d macro clock pins" [llength $flops] [llength $gates] [llength $macro_pins]]

# leaf level
# every clock gate is cloned, with the same enable and test enable, for each
# row of five registers, so that the gate drives its registers directly and
# gated registers see one stage fewer than with a leaf buffer behind the
# gate. Rows of six gave the sdlclkp_4 an edge of 141 ps at typical, too
# close to the 150 ps limit once wire capacitance rises.
set holder [add_net clock_unplaced]
set row_capacity 5
set row_diameter 60
set clone_count 0
set leaves {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads [list $iterm {*}[location $iterm]]
    }
  }
  set first 1
  foreach group [split_groups $loads $row_capacity $row_diameter] {
    lassign [centre $group] x y
    if {$first} {
      set clone $gate
      set first 0
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [format "%s_clone_%d" [$gate getName] [incr clone_count]]]
      $clone setPlacementStatus PLACED
      foreach term {GATE SCE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [add_net [format "%s_%d" [$gated getName] $clone_count]]
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
    }
    move $clone $x $y
    [$clone findITerm CLK] disconnect
    [$clone findITerm CLK] connect $holder
    lappend leaves [list [$clone findITerm CLK] $x $y]
  }
}
puts "clock tree: $clone_count gate clones"

set leaf_master [master clkbuf_8]
foreach item [drive_groups clock_leaf $leaf_master $flops 8 60 $holder] {
  lappend leaves $item
}

# each macro clock pin gets its own leaf buffer just outside the halo
foreach iterm $macro_pins {
  lassign [location $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {abs($y - [microns [$box yMax]]) < abs($y - [microns [$box yMin]])} {
    set y [expr {[microns [$box yMax]] + $halo + 2.0}]
  } else {
    set y [expr {[microns [$box yMin]] - $halo - 5.0}]
  }
  set net [add_net [format "clock_macro_net_%d" [expr {$buffer_count + 1}]]]
  set driver [add_buffer clock_macro $leaf_master $x $y $holder $net]
  $iterm disconnect
  $iterm connect $net
  lappend leaves [list [$driver findITerm A] $x $y]
}

# subtap, tap and feed levels, column by column
# all three are inverters, and the trunk gets as many repeaters as makes the
# count from the pin to every leaf input even. The taps, trunk and spine
# drive the longest nets and use clkinv_16.
set subtap_master [master clkinv_8]
set tap_master [master clkinv_16]
set feed_master [master clkinv_16]
set channel_low [expr {$south_top + $halo + 5.0}]
set channel_high [expr {$north_bottom - $halo - 5.0}]

# strips and gaps between the macro columns
set edges [list [microns [[$block getCoreArea] xMin]]]
foreach span [lsort -real -index 0 $spans] {
  lappend edges {*}$span
}
lappend edges [microns [[$block getCoreArea] xMax]]
set passages {}
foreach {west east} $edges {
  lappend passages [expr {($west + $east) / 2}]
}

proc nearest_passage {x} {
  set best [lindex $::passages 0]
  foreach passage $::passages {
    if {abs($x - $passage) < abs($x - $best)} {
      set best $passage
    }
  }
  return $best
}

set feeds {}
for {set k 0} {$k < [llength $columns]} {incr k} {
  set column_x [lindex $columns $k]
  set members {}
  foreach item $leaves {
    if {[column_of [lindex $item 1]] == $k} {
      lappend members $item
    }
  }
  set subtaps [drive_groups clock_subtap $subtap_master $members 8 120 $holder]

  # subtaps beside or beyond the macros are reached through the nearest gap
  # or strip, with their tap at its mouth, because the macros block every
  # signal layer and a straight estimate would miss the detour
  set central {}
  set outer [dict create]
  foreach item $subtaps {
    lassign $item iterm x y
    if {$y < $south_top} {
      dict lappend outer [list [nearest_passage $x] $channel_low] $item
    } elseif {$y > $north_bottom} {
      dict lappend outer [list [nearest_passage $x] $channel_high] $item
    } else {
      lappend central $item
    }
  }
  set taps [drive_groups clock_tap $tap_master $central 4 300 $holder]

  # central taps move a third of the way towards the column point, which
  # keeps the feed nets short
  foreach item $taps {
    lassign [location [[lindex $item 0] getInst]] x y
    move [[lindex $item 0] getInst] [expr {$x + ($column_x - $x) / 3.0}] [expr {$y + ($spine_y - $y) / 3.0}]
  }
  dict for {mouth group} $outer {
    foreach item [drive_groups clock_tap $tap_master $group 4 1e9 $holder] {
      move [[lindex $item 0] getInst] {*}$mouth
      lappend taps [list [lindex $item 0] {*}$mouth]
    }
  }
  set column_feeds [drive_groups clock_feed $feed_master $taps 5 1e9 $holder]
  foreach item $column_feeds {
    move [[lindex $item 0] getInst] $column_x $spine_y
  }
  dict set feeds $k $column_feeds
  puts [format "clock tree: column %d, %d leaf drivers, %d subtaps, %d taps, %d feeds" $k [llength $members] \
    [llength $subtaps] [llength $taps] [llength $column_feeds]]
}

# trunk and forks
# clk rises in the west strip to the central channel and runs east to the
# middle of the macro columns. There it forks into a west and an east half,
# and each half again until every branch holds one column, so that every
# column is reached through the same stages from the pin.
set trunk_master [master clkinv_16]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set fork_levels 0
while {(1 << $fork_levels) < [llength $columns]} {
  incr fork_levels
}
set trunk_stages [expr {$fork_levels % 2 == 0 ? 3 : 4}]
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set strip_x [expr {([microns [[$block getCoreArea] xMin]] + $macro_west - $halo) / 2}]
set pin_y [expr {[microns [[$block getCoreArea] yMin]] + 10.0}]
set middle_x [mean $columns]
set north_run [expr {$spine_y - $pin_y}]
set trunk_length [expr {$north_run + $middle_x - $strip_x}]
set trunk_nets [list $clock_net]
set net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set distance [expr {$stage * $trunk_length / $trunk_stages}]
  if {$distance <= $north_run} {
    lassign [list $strip_x [expr {$pin_y + $distance}]] x y
  } else {
    lassign [list [expr {$strip_x + $distance - $north_run}] $spine_y] x y
  }
  set output [add_net [format "clock_trunk_net_%d" $stage]]
  add_buffer clock_trunk $trunk_master $x $y $net $output
  lappend trunk_nets $output
  set net $output
}

# each fork level drives its halves from the branch point, and a half with
# a single column still takes a stage, so that every column has the same depth
proc fork {net indices x levels} {
  if {$levels == 0} {
    dict set ::column_nets [lindex $indices 0] $net
    return
  }
  set half [expr {([llength $indices] + 1) / 2}]
  foreach part [list [lrange $indices 0 $half-1] [lrange $indices $half end]] {
    if {[llength $part] == 0} {
      continue
    }
    set branch [add_net [format "clock_spine_net_%d" [llength $::trunk_nets]]]
    add_buffer clock_spine $::trunk_master $x $::spine_y $net $branch
    lappend ::trunk_nets $branch
    fork $branch $part [mean [lmap k $part {lindex $::columns $k}]] [expr {$levels - 1}]
  }
}
set column_nets [dict create]
fork $net [lsearch -all $columns *] $middle_x $fork_levels
puts [format "clock tree: %d columns, %d trunk stages, %d fork levels" [llength $columns] $trunk_stages $fork_levels]
dict for {k column_feeds} $feeds {
  foreach item $column_feeds {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect [dict get $column_nets $k]
  }
}
if {[llength [$holder getITerms]] > 0} {
  error "clock tree: [llength [$holder getITerms]] inputs left unconnected"
}
odb::dbNet_destroy $holder
puts "clock tree: $buffer_count cells"

# wide, spaced wires on the trunk and spine
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the register port's own clock
# clkbuf_8 throughout, because clkbuf_4 leaves of fifteen registers give
# about 150 ps of clock slew at typical
clock_tree_synthesis -clk_nets reg_clk -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list sky130_fd_sc_hd__clkbuf_8 -sink_clustering_enable -apply_ndr none

# the tree is legalized before it is measured, so that the pads below are
# the only cells that move afterwards
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement

# clock balance
# branches whose registers see the clock early are slowed toward the latest
# leaf driver. A feed, tap or subtap gets a clkbuf_8 pad ahead of it for
# every whole pad delay of margin, a subtap with a smaller margin is
# downsized to clkinv_4, and single leaf drivers take clkbuf_2 pads for the
# rest.
set_propagated_clock [all_clocks]
proc mean_arrival {driver} {
  set total 0.0
  set count 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc clock_input {inst} {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc add_pads {inst master count} {
  lassign [location $inst] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set input [clock_input $inst]
    set output [add_net [format "clock_pad_net_%d" [expr {$::buffer_count + 1}]]]
    add_buffer clock_pad $master $x $y [$input getNet] $output
    $input disconnect
    $input connect $output
  }
}

# margin of every leaf driver to the latest, and of every feed, tap and
# subtap to the latest below it, with the parent of each. The target only
# ever falls, so that a pad that overshoots doesn't pull the rest after it.
proc measure_margins {} {
  estimate_parasitics -placement
  set ::arrival [dict create]
  foreach driver $::leaf_drivers {
    dict set ::arrival $driver [mean_arrival $driver]
  }
  set sorted [lsort -real [dict values $::arrival]]
  set ::target [expr {min($::target, [lindex $sorted end])}]
  set ::margin [dict create]
  set ::parent [dict create]
  dict for {driver arrival} $::arrival {
    set slack [expr {$::target - $arrival}]
    dict set ::margin $driver $slack
    set child $driver
    set node [[[clock_input $driver] getNet] getFirstOutput]
    while {$node ne "NULL" && [regexp {^clock_(subtap|tap|feed)_} [[$node getInst] getName]]} {
      set inst [$node getInst]
      if {![dict exists $::margin $inst] || $slack < [dict get $::margin $inst]} {
        dict set ::margin $inst $slack
      }
      dict set ::parent $child $inst
      set child $inst
      set node [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  return [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

set leaf_drivers {}
foreach item $leaves {
  lappend leaf_drivers [[lindex $item 0] getInst]
}
set target 1e9
lassign [measure_margins] earliest median latest
puts [format "clock tree: leaves from %.3f to %.3f ns before balance" $earliest $latest]

set branch_pad [master clkbuf_8]
set branch_step 0.30
set added [dict create]
foreach level {feed tap subtap} {
  set padded 0
  dict for {inst slack} $margin {
    if {![string match clock_${level}_* [$inst getName]]} {
      continue
    }
    set above [expr {[dict exists $parent $inst] ? [dict get $added [dict get $parent $inst]] : 0.0}]
    set count [expr {int(($slack - $above) / $branch_step)}]
    add_pads $inst $branch_pad $count
    dict set added $inst [expr {$above + $count * $branch_step}]
    incr padded $count
  }
  puts "clock tree: $padded pads ahead of ${level}s"
}

lassign [measure_margins] earliest median latest
set small_subtap [master clkinv_4]
set resized 0
dict for {inst slack} $margin {
  if {[string match clock_subtap_* [$inst getName]] && $slack >= 0.12} {
    $inst swapMaster $small_subtap
    incr resized
  }
}
puts "clock tree: $resized subtaps downsized"

set pad_master [master clkbuf_2]
set pad_step 0.24
for {set round 0} {$round < 4} {incr round} {
  lassign [measure_margins] earliest median latest
  set padded 0
  foreach driver $leaf_drivers {
    if {[dict get $margin $driver] >= $pad_step / 2} {
      add_pads $driver $pad_master 1
      incr padded
    }
  }
  puts [format "clock tree: leaf balance round %d, earliest %.3f, median %.3f, latest %.3f ns, %d padded" $round \
    $earliest $median $latest $padded]
  if {$padded == 0} {
    break
  }
}
puts "clock tree: $buffer_count cells after balance"

detailed_placement
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_corners "tree built"

# the gate clones lengthen their enable nets
repair_design

# setup, then hold at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repaired"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded

write_db $flow_dir/4_cts.odb
