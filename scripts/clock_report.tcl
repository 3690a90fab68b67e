set insertion_limit 3.5
set skew_limit 0.6
set trunk_limit 0.6

proc finish {passed} {
  puts "clock_report: [expr {$passed ? {PASS} : {FAIL}}]"
  exit [expr {$passed ? 0 : 1}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    finish 0
  }
  return $::env($name)
}

set odb [setting CLOCK_ODB]
set libraries [setting CLOCK_LIBS]
set sdc_files [setting CLOCK_SDC]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
foreach file [concat $odb $libraries $sdc_files] {
  if {![file exists $file]} {
    puts "clock_report: missing $file"
    finish 0
  }
}

# a tool error fails the check like a miss
if {[catch {
  # one corner and one mode per run
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb

  # the SDC's clock-path transition limits are recorded as they are set, because
  # the tool keeps them per clock without a query
  set ::clock_slew_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set values [lsearch -all -inline -not -regexp $args {^-}]
      set limit [lindex $values 0]
      foreach object [lindex $values 1] {
        if {[catch {get_full_name $object} name]} {
          set name *
        }
        lappend ::clock_slew_limits $name $limit
      }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
      puts "clock_report: missing $::env(CLOCK_SPEF)"
      finish 0
    }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted $::env(CLOCK_SPEF)"
  } else {
    set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {[info exists ::env(CLOCK_RC)]} {
      set rc_script $::env(CLOCK_RC)
    }
    source $rc_script
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "clock_report: database $odb"
  puts "clock_report: corner $corner, mode $mode, parasitics $parasitics"
  report_clock_latency > /dev/null

  # clock network pins, and the sinks where the clock ends
  set network {}
  set sinks {}
  set skipped 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set names {}
    foreach clock $clocks {
      lappend names [get_full_name $clock]
    }
    lappend network [list $pin $names]
  }
  set passes {}
  foreach entry $network {
    set pin [lindex $entry 0]
    if {[get_property $pin direction] eq "output"} {
      dict set passes [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach entry $network {
    set pin [lindex $entry 0]
    if {[get_property $pin direction] ne "input" || [dict exists $passes [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }

    # antenna diodes and other loads without a timing check hang on clock nets but clock nothing
    if {[get_property $pin is_register_clock]} {
      lappend sinks $entry
    } else {
      incr skipped
    }
  }
  puts "clock_report: $skipped clock-net loads without a timing check left out"
  if {[llength $sinks] == 0} {
    puts "clock_report: no clock sinks found"
    finish 0
  }

  # insertion delay and skew per clock
  set passed 1
  set trunks 0
  set clock_names [lsort -unique [concat {*}[lmap entry $sinks {lindex $entry 1}]]]
  foreach name $clock_names {
    set count 0
    set registers 0
    set latest -1e9
    set earliest 1e9
    foreach entry $sinks {
      if {$name ni [lindex $entry 1]} {
        continue
      }
      set pin [lindex $entry 0]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        puts "clock_report: no arrival at [get_full_name $pin]"
        finish 0
      }
      incr count
      if {[get_property $pin is_register_clock]} {
        incr registers
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock_report: %s %s %s: %d sinks (%d with timing checks)" $corner $mode $name $count $registers]
    puts [format "clock_report: %s %s %s: insertion %.3f ns at %s, limit %.1f" $corner $mode $name $latest $latest_pin $insertion_limit]
    puts [format "clock_report: %s %s %s: earliest %.3f ns at %s" $corner $mode $name $earliest $earliest_pin]
    puts [format "clock_report: %s %s %s: skew %.3f ns, limit %.1f" $corner $mode $name $skew $skew_limit]
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set passed 0
    }

    # clock trunk
    # the trunk is traced from the clock's port through the cells that the
    # clock-tree stage names clock_trunk_* and clock_spine_*, whatever their
    # master, and ends at the pins they drive outside it. Its delay per mm of
    # Manhattan path is limited at the slow corner only, where it is budgeted.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends {}
    set trunk_cells 0
    foreach source [get_property [get_clocks $name] sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set start [get_property $source arrival_max_rise]
      lassign [$bterm getFirstPinLocation] found x y
      set stack [list [list [$bterm getNet] $x $y 0 0 0]]
      while {[llength $stack] > 0} {
        lassign [lindex $stack end] net x y inversions length stages
        set stack [lreplace $stack end end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [$inst getFirstOutput] eq "NULL"} {
            continue
          }
          lassign [$iterm getAvgXY] found load_x load_y
          set reach [expr {$length + abs($load_x - $x) + abs($load_y - $y)}]
          if {![regexp {^clock_(trunk|spine)_} [$inst getName]]} {
            lappend ends [list [$inst getName]/[[$iterm getMTerm] getName] $inversions $reach $start $stages]
            continue
          }
          incr trunk_cells
          set output [$inst getFirstOutput]
          lassign [$output getAvgXY] found output_x output_y
          set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
          set invert [expr {[get_property $cell is_inverter] ? 1 : 0}]
          lappend stack [list [$output getNet] $output_x $output_y [expr {$inversions + $invert}] $reach \
            [expr {$stages + 1}]]
        }
      }
    }
    if {$trunk_cells == 0} {
      puts [format "clock_report: %s %s %s: no trunk cells from the port" $corner $mode $name]
      continue
    }
    incr trunks
    set worst_rate -1.0
    set lowest_rate 1e9
    set longest 0.0
    foreach end $ends {
      lassign $end pin_name inversions length start stages
      set pin [get_pins $pin_name]
      set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
      if {![string is double -strict $arrival] || $length <= 0} {
        puts "clock_report: no arrival or no length at trunk end $pin_name"
        finish 0
      }
      set delay [expr {$arrival - $start}]
      set millimetres [expr {$length / double($dbu) / 1000.0}]
      set rate [expr {$delay / $millimetres}]
      set longest [expr {max($longest, $millimetres)}]
      set lowest_rate [expr {min($lowest_rate, $rate)}]
      if {$rate > $worst_rate} {
        set worst_rate $rate
        set worst [format "%.3f ns over %.3f mm and %d stages to %s" $delay $millimetres $stages $pin_name]
      }
    }
    set limited [expr {$corner eq "slow"}]
    puts [format "clock_report: %s %s %s: trunk %d cells, %d ends, longest %.3f mm" $corner $mode $name \
      $trunk_cells [llength $ends] $longest]
    puts [format "clock_report: %s %s %s: trunk %.3f ns/mm (%s), %s" $corner $mode $name $worst_rate $worst \
      [expr {$limited ? [format "limit %.1f" $trunk_limit] : "limited at slow only"}]]
    puts [format "clock_report: %s %s %s: trunk ends from %.3f to %.3f ns/mm" $corner $mode $name \
      $lowest_rate $worst_rate]
    if {$limited && $worst_rate > $trunk_limit} {
      set passed 0
    }
  }
  if {$trunks == 0} {
    puts "clock_report: $corner $mode: no clock has a trunk, trunk delay not measured"
    finish 0
  }

  # slew on every clock tree pin against the SDC's clock-path limit
  if {[llength $::clock_slew_limits] == 0} {
    puts "clock_report: $corner $mode: the SDC sets no clock-path transition limit, slew not checked"
  } else {
    set checked 0
    set over 0
    set worst_slack 1e9
    foreach entry $network {
      set pin [lindex $entry 0]
      set limit ""
      foreach {clock value} $::clock_slew_limits {
        if {$clock eq "*" || $clock in [lindex $entry 1]} {
          if {$limit eq "" || $value < $limit} {
            set limit $value
          }
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr checked
      set slack [expr {$limit - $slew}]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst [format "%s %.3f ns against %.3f" [get_full_name $pin] $slew $limit]
      }
      if {$slack < 0} {
        incr over
        if {$over <= 10} {
          puts [format "clock_report: %s %s: slew %.3f ns over %.3f at %s" $corner $mode $slew $limit [get_full_name $pin]]
        }
      }
    }
    if {$checked == 0} {
      puts "clock_report: $corner $mode: no clock pin falls under the clock-path transition limit"
      finish 0
    }
    puts "clock_report: $corner $mode: clock tree slew at $checked pins, $over over the limit, worst $worst"
    if {$over > 0} {
      set passed 0
    }
  }
} message]} {
  puts "clock_report: $message"
  finish 0
}
finish $passed
