set check $::env(CHECK_VIEW)
set platform_dir $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# text from an opening brace to its partner
proc group_body {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$start + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced braces"
}

# every group NAME(...) { } in the text, as a list of argument and body
proc groups {text name} {
  set found {}
  set offset 0
  while {[regexp -indices -start $offset "\\m$name\\s*\\((\[^)\]*)\\)\\s*\\\{" $text whole argument]} {
    set brace [lindex $whole 1]
    set body [group_body $text $brace]
    lappend found [string trim [string range $text {*}$argument] {" }] $body
    set offset [expr {$brace + [string length $body] + 2}]
  }
  return $found
}

proc attribute {text name} {
  if {![regexp "\\m$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

proc numbers {text name} {
  if {![regexp "\\m$name\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> values]} {
    return {}
  }
  return [split [string map {" " ""} $values] ,]
}

# Liberty arcs of the block's cell: {pin {type {clock {rise value fall value}}}}
# with constraints as scalars and output delays as {index values} tables
proc liberty_arcs {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set cells [groups $text cell]
  if {[llength $cells] != 2} {
    error "$path holds [expr {[llength $cells] / 2}] cells, not one"
  }
  set arcs {}
  foreach {pin body} [groups [lindex $cells 1] pin] {
    dict set arcs $pin direction [attribute $body direction]
    foreach {-> timing} [groups $body timing] {
      set clock [attribute $timing related_pin]
      set type [attribute $timing timing_type]
      foreach {edge constraint table} {rise rise_constraint cell_rise fall fall_constraint cell_fall} {
        foreach {-> group} [groups $timing $constraint] {
          dict set arcs $pin $type $clock $edge [numbers $group values]
        }
        foreach {-> group} [groups $timing $table] {
          dict set arcs $pin $type $clock $edge [list [numbers $group index_1] [numbers $group values]]
        }
      }
    }
  }
  return $arcs
}

# linear in the load, and extrapolated beyond the table
proc table_value {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc read_corner_libraries {corner} {
  foreach library $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

switch $check {
  pins {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_lef -library $::env(CHECK_LEF)
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [$block getName]]
    if {$master eq "NULL"} {
      error "the LEF has no macro [$block getName]"
    }

    # outline
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != $width || [$master getHeight] != $height} {
      fail "LEF size [microns [$master getWidth]] x [microns [$master getHeight]] against the DEF's die [microns $width] x [microns $height]"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "LEF class [$master getType], not BLOCK"
    }

    # pins: name, direction, use, layer, rectangle and edge
    set lef_shapes {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set lef_shapes [$mterm getName] [lsort -unique $shapes]
    }
    set edges {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "port $name is missing from the LEF"
        continue
      }
      if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        fail "$name is [$mterm getIoType] [$mterm getSigType] in the LEF and [$bterm getIoType] [$bterm getSigType] in the DEF"
      }
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set shapes [lsort -unique $shapes]
      if {$shapes ne [dict get $lef_shapes $name]} {
        fail "$name: LEF [dict get $lef_shapes $name] against DEF $shapes"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
          if {[lindex $shape 0] ne $::env(CHECK_SUPPLY_LAYER)} {
            fail "supply pin $name has a shape on [lindex $shape 0]"
          }
        }
        continue
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set sides {}
        if {$x0 <= 0} { lappend sides west }
        if {$x1 >= $width} { lappend sides east }
        if {$y0 <= 0} { lappend sides south }
        if {$y1 >= $height} { lappend sides north }
        if {[llength $sides] != 1} {
          fail "$name on $layer at ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1]) lies on no single edge"
        }
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
          fail "$name on $layer at ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1]) reaches outside the outline"
        }
        dict lappend edges [join $sides] $name
      }
    }
    foreach name [dict keys $lef_shapes] {
      if {[$block findBTerm $name] eq "NULL"} {
        fail "LEF pin $name is no port of the DEF"
      }
    }
    foreach side {west east south north} {
      set names [expr {[dict exists $edges $side] ? [dict get $edges $side] : {}}]
      puts [format "edge %-5s %3d pins" $side [llength $names]]
    }

    # obstructions cover each signal layer but the pins, and leave the
    # supply layer to the chip's mesh
    set covered {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set before [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
      dict set covered $layer [expr {$before + double([$box getDX]) * [$box getDY]}]
      dict for {name shapes} $lef_shapes {
        foreach shape $shapes {
          lassign $shape pin_layer x0 y0 x1 y1
          if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "the $layer obstruction covers pin $name"
          }
        }
      }
    }
    set area [expr {double($width) * $height}]
    foreach layer $::env(CHECK_OBS_LAYERS) {
      set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
      puts [format "obstruction %-5s %.4f of the outline" $layer $share]
      if {$share < 0.99} {
        fail "the $layer obstruction covers [format %.4f $share] of the outline"
      }
    }
    if {[dict exists $covered $::env(CHECK_SUPPLY_LAYER)]} {
      fail "the LEF obstructs $::env(CHECK_SUPPLY_LAYER), where the chip's mesh lands"
    }
  }

  arcs {
    set corner $::env(CHECK_CORNER)
    set tolerance $::env(CHECK_TOLERANCE)
    set arcs [liberty_arcs $::env(CHECK_LIBERTY)]

    # the block as the view saw it: one corner, its SPEF, the views' SDC
    # without port budgets, derates and uncertainty
    define_corners $corner
    read_corner_libraries $corner
    read_db $::env(CHECK_ODB)
    read_spef $::env(CHECK_SPEF)
    set stream [open $::env(CHECK_SDC)]
    set constraints {}
    foreach line [split [read $stream] \n] {
      if {![regexp {^\s*set_(input|output)_delay } $line]} {
        lappend constraints $line
      }
    }
    close $stream
    set scratch $::env(CHECK_DIR)/$corner.sdc
    set stream [open $scratch w]
    puts $stream [join $constraints \n]
    close $stream
    read_sdc $scratch
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # every port at the edge of the clock its arcs name
    dict for {pin data} $arcs {
      dict for {type clocks} [dict remove $data direction] {
        if {$type in {setup_rising hold_rising rising_edge}} {
          dict for {clock -} $clocks {
            dict set related $pin $clock 1
          }
        }
      }
    }
    dict for {pin clocks} $related {
      foreach clock [dict keys $clocks] {
        if {[dict get $arcs $pin direction] eq "input"} {
          set_input_delay 0 -clock $clock -add_delay [get_ports $pin]
        } else {
          set_output_delay 0 -clock $clock -add_delay [get_ports $pin]
        }
      }
    }

    # each output at the index load nearest its SDC load, so that the
    # comparison carries no interpolation error
    set loads {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      if {![dict exists $arcs $name rising_edge]} {
        continue
      }
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      set index [lindex [dict get $arcs $name rising_edge [lindex [dict keys [dict get $arcs $name rising_edge]] 0] rise] 0]
      set nearest [lindex $index 0]
      foreach point $index {
        if {abs($point - $load) < abs($nearest - $load)} {
          set nearest $point
        }
      }
      set_load $nearest $port
      dict set loads $name $nearest
    }

    set compared 0
    set worst 0.0
    set spread 0.0
    dict for {pin data} $arcs {
      dict for {type clocks} [dict remove $data direction] {
        dict for {clock edges} $clocks {
          dict for {edge value} $edges {
            switch $type {
              setup_rising - hold_rising {
                set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side \
                  -group_path_count 1000 -endpoint_path_count 1]
                set measured ""
                foreach end $ends {
                  if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
                    continue
                  }
                  set arrival [sta::time_sta_ui [$end data_arrival_time]]
                  set latency [sta::time_sta_ui [$end target_clk_delay]]
                  set check_time [sta::time_sta_ui [$end margin]]
                  set margin [expr {$side eq "max" ? $arrival - $latency + $check_time : $latency - $arrival + $check_time}]
                  if {$measured eq "" || $margin > $measured} {
                    set measured $margin
                  }
                }
                set model [lindex $value 0]
              }
              rising_edge {
                set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max]
                set measured ""
                foreach end $ends {
                  set measured [sta::time_sta_ui [$end data_arrival_time]]
                }
                set model [table_value $value [dict get $loads $pin]]
                set early [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay min] 0]
                if {$early ne ""} {
                  set spread [expr {max($spread, $measured - [sta::time_sta_ui [$early data_arrival_time]])}]
                }
              }
              default {
                continue
              }
            }
            if {$measured eq ""} {
              fail "$corner $pin $type $edge against $clock: no path on the block"
              continue
            }
            set error [expr {abs($model - $measured)}]
            set worst [expr {max($worst, $error)}]
            incr compared
            if {$error > $tolerance} {
              fail [format "%s %s %s %s against %s: Liberty %.4f ns, block %.4f ns" $corner $pin $type $edge $clock $model $measured]
            }
          }
        }
      }
    }

    puts [format "arcs %s: %d compared, largest difference %.4f ns (tolerance %.4f ns)" $corner $compared $worst $tolerance]
    puts [format "arcs %s: largest spread between early and late clock-to-output %.4f ns" $corner $spread]
    if {$compared == 0} {
      fail "$corner: no arc compared"
    }
  }

  top {
    set corners $::env(CHECK_CORNERS)
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(CHECK_LEF)
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [lindex $::env(CHECK_LIBS_$corner) 0]
      read_liberty -corner $corner $::env(CHECK_LIBERTY_$corner)
    }
    set master [[ord::get_db] findMaster hough_finder]
    if {$master eq "NULL"} {
      error "the LEF has no macro hough_finder"
    }

    # the same pins in the LEF and in each Liberty file
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      lappend lef_pins [$mterm getName]
    }
    foreach corner $corners {
      set stream [open $::env(CHECK_LIBERTY_$corner)]
      set text [read $stream]
      close $stream
      set liberty_pins [regexp -all -inline {(?:pg_)?pin\("([^"]+)"\)} $text]
      set liberty_pins [lmap {- name} $liberty_pins {set name}]
      foreach name [lsort $lef_pins] {
        if {$name ni $liberty_pins} {
          fail "$corner: LEF pin $name is missing from the Liberty file"
        }
      }
      foreach name [lsort $liberty_pins] {
        if {$name ni $lef_pins} {
          fail "$corner: Liberty pin $name is missing from the LEF"
        }
      }
    }
    if {$failures > 0} {
      puts "check_views $check: FAIL ($failures)"
      exit 1
    }

    # scratch top: every block pin on a top port, but seg_valid, launched
    # by a flop, and cand_valid, captured by one
    set buses {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set bits [expr {[dict exists $buses $base bits] ? [dict get $buses $base bits] : {}}]
        dict set buses $base direction $direction
        dict set buses $base bits [lappend bits $bit]
      } else {
        dict set buses $name direction $direction
      }
    }
    set ports {}
    set declarations {}
    set connections {}
    dict for {name data} $buses {
      set range ""
      if {[dict exists $data bits]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $data bits]]:[tcl::mathfunc::min {*}[dict get $data bits]]\] "
      }
      if {$name in {seg_valid cand_valid}} {
        lappend declarations "  wire $name;"
      } else {
        lappend ports $name
        lappend declarations "  [dict get $data direction] $range$name;"
      }
      lappend connections "    .$name\($name\)"
    }
    set netlist $::env(CHECK_DIR)/handoff_top.v
    set stream [open $netlist w]
    puts $stream "module handoff_top ([join [concat $ports launch_data captured] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  input launch_data;\n  output captured;"
    puts $stream "  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk), .D(launch_data), .Q(seg_valid));"
    puts $stream "  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(cand_valid), .Q(captured));"
    puts $stream "  hough_finder block (\n[join $connections ,\n]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $netlist
    link_design handoff_top
    create_clock -name clk -period 12.8 [get_ports clk]
    create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
    set_propagated_clock [all_clocks]

    # the input path must end on the view's setup check, and the output
    # path start at its clock-to-output
    foreach corner $corners {
      set arcs [liberty_arcs $::env(CHECK_LIBERTY_$corner)]
      # path ends last only until the next search
      set into [lindex [find_timing_paths -to [get_pins block/seg_valid] -path_delay max -corner $corner] 0]
      if {$into eq ""} {
        fail "$corner: no path into seg_valid through the view"
        continue
      }
      set required [sta::time_sta_ui [$into data_required_time]]
      set edge [expr {[$into end_transition] eq "^" ? "rise" : "fall"}]
      set into_slack [sta::time_sta_ui [$into slack]]
      set out_of [lindex [find_timing_paths -through [get_pins block/cand_valid] -to [get_pins capture/D] \
        -path_delay max -corner $corner] 0]
      if {$out_of eq ""} {
        fail "$corner: no path out of cand_valid through the view"
        continue
      }
      set arrival [sta::time_sta_ui [$out_of data_arrival_time]]
      set out_of_slack [sta::time_sta_ui [$out_of slack]]
      set setup [lindex [dict get $arcs seg_valid setup_rising clk $edge] 0]
      set launch [lindex [dict get $arcs cand_valid rising_edge clk rise] 1 0]
      puts [format "top %s: seg_valid required at %.4f ns (12.8 less the view's setup %.4f), cand_valid at capture/D at %.4f ns, slacks %.4f and %.4f ns" \
        $corner $required $setup $arrival $into_slack $out_of_slack]
      if {abs($required - (12.8 - $setup)) > 0.001} {
        fail "$corner: seg_valid is required at $required ns, not at the view's 12.8 - $setup ns"
      }
      if {$arrival < $launch} {
        fail "$corner: cand_valid reaches capture/D at $arrival ns, before the view's clock-to-output $launch ns"
      }
    }
  }

  antenna {
    source [file join [file dirname [info script]] lef_antenna.tcl]
    set layers [lef_layers $platform_dir/lef/sky130_fd_sc_hd.tlef]
    set cells [lef_pin_antenna [concat $platform_dir/lef/sky130_fd_sc_hd_merged.lef $::env(ADDITIONAL_LEFS)]]
    set view [lef_pin_antenna [list $::env(CHECK_LEF)]]
    if {![dict exists $view hough_finder]} {
      error "the LEF gives no antenna figure for hough_finder"
    }
    set view [dict get $view hough_finder]
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # every figure of the LEF against the routed block's own cells and wires
    set compared 0
    set worst {0.0 "" ""}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set given [expr {[dict exists $view $name] ? [dict get $view $name] : {}}]
      set expected [net_pin_areas $net $cells]
      dict set expected PARTIAL [net_wire_areas $net $layers $dbu]
      foreach key {GATE DIFF} {
        set value [expr {[dict exists $given $key] ? [dict get $given $key] : 0.0}]
        if {abs($value - [dict get $expected $key]) > 0.0001} {
          fail [format "%s: ANTENNA%sAREA %.4f in the LEF, %.4f on the block" $name $key $value [dict get $expected $key]]
        }
        incr compared
      }
      set direction [$bterm getIoType]
      if {$direction eq "INPUT" && [dict get $expected GATE] == 0} {
        fail "$name: input with no gate on the block"
      }
      if {$direction eq "OUTPUT" && [dict get $expected DIFF] == 0} {
        fail "$name: output with no driver diffusion on the block"
      }
      set given_partial [expr {[dict exists $given PARTIAL] ? [dict get $given PARTIAL] : {}}]
      foreach kind {ANTENNAPARTIALMETALAREA ANTENNAPARTIALMETALSIDEAREA ANTENNAPARTIALCUTAREA} {
        set in_lef [expr {[dict exists $given_partial $kind] ? [dict get $given_partial $kind] : {}}]
        set on_block [expr {[dict exists $expected PARTIAL $kind] ? [dict get $expected PARTIAL $kind] : {}}]
        foreach layer [lsort -unique [concat [dict keys $in_lef] [dict keys $on_block]]] {
          set value [expr {[dict exists $in_lef $layer] ? [dict get $in_lef $layer] : 0.0}]
          set measured [expr {[dict exists $on_block $layer] ? [dict get $on_block $layer] : 0.0}]
          if {abs($value - $measured) > 0.0001} {
            fail [format "%s: %s on %s %.4f in the LEF, %.4f on the block" $name $kind $layer $value $measured]
          }
          incr compared
        }
      }

      # the share of an input's side-area ratio that its wire inside the
      # block takes on each layer, which a chip checker that reads no
      # partial figure leaves out
      if {$direction eq "INPUT" && [dict get $expected GATE] > 0 && [dict exists $expected PARTIAL ANTENNAPARTIALMETALSIDEAREA]} {
        dict for {layer side} [dict get $expected PARTIAL ANTENNAPARTIALMETALSIDEAREA] {
          if {![dict exists $layers $layer SIDE]} {
            continue
          }
          set limit [pwl_ratio [dict get $layers $layer SIDE] [dict get $expected DIFF]]
          set share [expr {$side / [dict get $expected GATE] / $limit}]
          if {$share > [lindex $worst 0]} {
            set worst [list $share $name $layer]
          }
        }
      }
    }
    puts [format "antenna: %d figures compared" $compared]
    puts [format "antenna: the block's own wire takes at most %.1f%% of an input's side-area ratio (%s on %s)" \
      [expr {100 * [lindex $worst 0]}] [lindex $worst 1] [lindex $worst 2]]
    if {$compared == 0} {
      fail "no antenna figure compared"
    }
  }

  antenna_top {
    # the LEF in a scratch top, each input reached by a straight wire on its
    # pin's layer at half and at twice the length that the pin's gate area
    # allows: the chip's antenna check must pass the first and flag every
    # input net in the second
    source [file join [file dirname [info script]] lef_antenna.tcl]
    set layers [lef_layers $platform_dir/lef/sky130_fd_sc_hd.tlef]
    set view [lef_pin_antenna [list $::env(CHECK_LEF)]]
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(CHECK_LEF)
    set db [ord::get_db]
    set master [$db findMaster hough_finder]
    if {$master eq "NULL"} {
      error "the LEF has no macro hough_finder"
    }
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip antenna_top]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {2000 * $dbu}]
    set width [$master getWidth]
    set height [$master getHeight]
    $block setDieArea [odb::Rect x 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set inst [odb::dbInst_create $block $master block]
    $inst setLocation $margin $margin
    $inst setPlacementStatus FIRM

    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      set gate [expr {[dict exists $view hough_finder $name GATE] ? [dict get $view hough_finder $name GATE] : 0.0}]
      set diffusion [expr {[dict exists $view hough_finder $name DIFF] ? [dict get $view hough_finder $name DIFF] : 0.0}]
      if {$gate == 0} {
        fail "$name: the LEF gives no gate area"
        continue
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set layer [$box getTechLayer]
      set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= 0} {
        set step {-1 0}
      } elseif {[$box xMax] >= $width} {
        set step {1 0}
      } elseif {[$box yMin] <= 0} {
        set step {0 -1}
      } else {
        set step {0 1}
      }
      set limit [pwl_ratio [dict get $layers [$layer getName] SIDE] $diffusion]
      set thickness [dict get $layers [$layer getName] THICKNESS]
      set allowed [expr {$limit * $gate / (2.0 * $thickness)}]
      set net [odb::dbNet_create $block "top_$name"]
      set iterm [$inst findITerm $name]
      $iterm connect $net
      dict set inputs $name [list $net $iterm $layer $x $y $step $allowed]
    }

    if {[dict size $inputs] == 0} {
      fail "no input to reach"
      puts "check_views $check: FAIL ($failures)"
      exit 1
    }
    set results {}
    foreach scale {0.5 2.0} {
      dict for {name data} $inputs {
        lassign $data net iterm layer x y step allowed
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set length [expr {round($scale * $allowed * $dbu)}]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addITerm $iterm
        $encoder addPoint [expr {$x + [lindex $step 0] * $length}] [expr {$y + [lindex $step 1] * $length}]
        $encoder end
      }
      check_antennas
      set violations [ant::antenna_violation_count]
      puts [format "antenna_top: %d inputs, wires at %.1f times the allowed length, %d net violations" \
        [dict size $inputs] $scale $violations]
      dict set results $scale $violations
    }
    if {[dict get $results 0.5] != 0} {
      fail "[dict get $results 0.5] inputs violate at half the length that their gate area allows"
    }
    if {[dict get $results 2.0] != [dict size $inputs]} {
      fail "[dict get $results 2.0] of [dict size $inputs] inputs violate at twice the length that their gate area allows"
    }
  }

  default {
    error "unknown check $check"
  }
}

if {$failures > 0} {
  puts "check_views $check: FAIL ($failures)"
  exit 1
}
puts "check_views $check: PASS"
