proc finish {passed} {
  puts "area_readout: [expr {$passed ? {done} : {FAIL}}]"
  exit [expr {$passed ? 0 : 1}]
}

foreach name {AREA_ODB AREA_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "area_readout: $name is not set or missing"
    finish 0
  }
}

# earlier databases of the same run, in flow order, show the stage that added each cell
set stages {}
if {[info exists ::env(AREA_STAGES)]} {
  set stages $::env(AREA_STAGES)
}
foreach file $stages {
  if {![file exists $file]} {
    puts "area_readout: missing $file"
    finish 0
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {master} {
  return [regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [$master getName]]
}

proc is_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# the net's driver, or an empty string for a port or an undriven net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

suppress_message ORD 2011
if {[catch {read_db $::env(AREA_ODB)} message]} {
  puts "area_readout: cannot read $::env(AREA_ODB): $message"
  finish 0
}
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# clock network
# every net from a clock pin back to its port through buffers, inverters and
# clock gates, then every buffer or gate hanging on those nets, which takes in
# the dummy loads of the register port's tree
set clock_nets [dict create]
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] &&
        ([$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [string match -nocase clk* [$mterm getName]]))} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  set source [driver $net]
  if {$source eq "" || [dict exists $clock_cells $source]} {
    continue
  }
  set master [$source getMaster]
  if {[is_buffer $master]} {
    set input [$source findITerm A]
  } elseif {[is_gate $master]} {
    set input [$source findITerm CLK]
  } else {
    continue
  }
  dict set clock_cells $source 1
  if {[$input getNet] ne "NULL"} {
    lappend pending [$input getNet]
  }
}
set pending [dict keys $clock_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $clock_cells $inst]} {
      continue
    }
    if {([is_buffer $master] && [[$iterm getMTerm] getName] eq "A") ||
        ([is_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set clock_cells $inst 1
      set output [output_net $inst]
      if {$output ne "NULL" && ![dict exists $clock_nets $output]} {
        dict set clock_nets $output 1
        lappend pending $output
      }
    }
  }
}

# buffer trees on signal nets
# each tree is named by its root, the first net upstream driven by a port or
# by a cell other than a buffer or inverter, and classed by what it drives
set offset_pattern {^u_register_file/offset_row\[[0-9]+\]\.value|^u_vote_generator/row\[}
set bank_pattern {^bank\[[0-9]+\]\.}

proc root_of {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getMaster]] || [dict exists $::clock_cells $source]} {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
  return $net
}

# class, driving unit, driver and load count of the tree under a root net
proc tree_of {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && ![dict exists $::clock_cells $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  set pins [lmap iterm $leaves {[$iterm getMTerm] getName}]
  set cells [lmap iterm $leaves {plain [[$iterm getInst] getName]}]

  set source [driver $root]
  if {$source eq ""} {
    set source_name ""
    set label "port [lindex [lmap bterm [$root getBTerms] {$bterm getName}] 0]"
    set unit "ports"
  } else {
    set source_name [plain [$source getName]]
    set label $source_name
    set unit "top level"
    if {[string first / $source_name] >= 0} {
      regsub -all {\[[0-9]+\]} [lindex [split $source_name /] 0] {[*]} unit
    }
  }

  if {"SCE" in $pins} {
    set class "scan enable"
  } elseif {"RESET_B" in $pins || "SET_B" in $pins} {
    set class "resets"
  } elseif {[regexp $::offset_pattern $source_name]} {
    set class "offset table"
  } elseif {[regexp $::bank_pattern $source_name] || [llength [lsearch -all -regexp $cells $::bank_pattern]] > 0} {
    set class "vote banks"
  } else {
    set class "other"
  }
  return [list $class $unit $label [llength $leaves]]
}

# regions of the floorplan, from the macro rows
set lower_bottom 1e9
set lower_top -1e9
set upper_bottom 1e9
set upper_top -1e9
set macro_west 1e9
set macro_east -1e9
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_west [expr {min($macro_west, [$box xMin])}]
  set macro_east [expr {max($macro_east, [$box xMax])}]
  if {[$box yMin] + [$box yMax] < 2 * $middle} {
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    set upper_top [expr {max($upper_top, [$box yMax])}]
  }
}
if {$lower_top < 0 || $upper_top < 0} {
  puts "area_readout: no macro rows found"
  finish 0
}

proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $::macro_west} {
    return "west strip"
  } elseif {$x > $::macro_east} {
    return "east strip"
  } elseif {$y >= $::lower_top && $y <= $::upper_bottom} {
    return "central channel"
  } elseif {$y < $::lower_bottom} {
    return "south channel"
  } elseif {$y > $::upper_top} {
    return "north channel"
  }
  return "beside the macros"
}

# routed cells, with the tree of every buffer or inverter off the clock network
set routed {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set tree ""
  if {[is_buffer $master] && ![dict exists $clock_cells $inst]} {
    set root [root_of $inst]
    if {$root eq "NULL"} {
      set tree [list "other" "undriven" "undriven" 0]
    } else {
      if {![dict exists $roots $root]} {
        dict set roots $root [tree_of $root]
      }
      set tree [dict get $roots $root]
    }
  }
  lappend routed [list [$inst getName] [$master getName] [$master getType] [area $master] \
    [dict exists $clock_cells $inst] [is_gate $master] $tree [region $inst]]
}
set masters [dict create]
foreach master_row [lsort -unique [lmap row $routed {lindex $row 1}]] {
  dict set masters $master_row [area [[ord::get_db] findMaster $master_row]]
}

# synthesized netlist, linked against the same libraries in place of the
# routed block, so that its instance names come out flattened the same way
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {
  read_verilog $::env(AREA_NETLIST)
  link_design $top
} message]} {
  puts "area_readout: cannot link $::env(AREA_NETLIST): $message"
  finish 0
}
set synthesized [dict create]
set synthesized_cells 0
set synthesized_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  dict set synthesized [$inst getName] [$master getName]
  dict set masters [$master getName] [area $master]
  incr synthesized_cells
  set synthesized_area [expr {$synthesized_area + [area $master]}]
}

proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_[0-9]+$} $master_name -> library base]} {
    return "${library}s$base"
  }
  return ""
}

# resizing keeps the function, and may swap a buffer or inverter for its clock twin
proc family {master_name} {
  regsub {_[0-9]+$} $master_name {} family
  regsub {__clk(buf|inv)} $family {__\1} family
  return $family
}

# the letters that the flow's own name for an added cell starts with
proc name_prefix {name} {
  set leaf [lindex [split [plain $name] /] end]
  if {[regexp {^[A-Za-z_]*[A-Za-z]} $leaf prefix]} {
    return $prefix
  }
  return $leaf
}

proc add {table key cells area} {
  upvar $table rows
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0.0}
  }
  lassign [dict get $rows $key] old_cells old_area
  dict set rows $key [list [expr {$old_cells + $cells}] [expr {$old_area + $area}]]
}

# classes
set classes [dict create]
foreach key {"synthesized netlist" "synthesized cells removed" "scan swap" "upsized" "downsized" "clock tree"
    "clock gate clones" "tie cells added" "antenna diodes" "port buffers" "hold buffers" "repair buffers"
    "other added cells" "well taps" "fill" "decap"} {
  dict set classes $key {0 0.0}
}
dict set classes "synthesized netlist" [list $synthesized_cells $synthesized_area]
set patterns [dict create]
set net_classes [dict create]
foreach key {"scan enable" "resets" "offset table" "vote banks" "other"} {
  dict set net_classes $key {0 0.0}
}
set fanouts [dict create]
foreach key {"1 to 3" "4 to 15" "16 to 63" "64 or more"} {
  dict set fanouts $key {0 0.0}
}
set units [dict create]
set trees [dict create]
set regions [dict create]
set clock_names [dict create]
set routed_cells 0
set routed_area 0.0
set found [dict create]
set added {}
set changed {}
set mismatched 0
foreach row $routed {
  lassign $row name master type cell_area on_clock gate tree region
  if {$type eq "BLOCK"} {
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    add classes "well taps" 1 $cell_area
    continue
  }
  if {$type eq "CORE_SPACER"} {
    add classes [expr {[string match *decap* $master] ? "decap" : "fill"}] 1 $cell_area
    continue
  }
  incr routed_cells
  set routed_area [expr {$routed_area + $cell_area}]

  if {[dict exists $synthesized $name]} {
    dict set found $name 1
    set original [dict get $synthesized $name]
    if {$original eq $master} {
      continue
    }
    set twin [scan_twin $original]
    set base $original
    if {[family $master] ne [family $original] && ($twin eq "" || ![string match ${twin}_* $master])} {
      incr mismatched
      if {$mismatched <= 5} {
        puts "area_readout: $name is $original in the netlist and $master in the block"
      }
      continue
    }
    if {$twin ne "" && [string match ${twin}_* $master]} {
      regexp {_[0-9]+$} $original drive
      set base $twin$drive
      if {![dict exists $masters $base]} {
        dict set masters $base [area [[ord::get_db] findMaster $base]]
      }
      add classes "scan swap" 1 [expr {[dict get $masters $base] - [dict get $masters $original]}]
    }
    lappend changed $name $original
    set change [expr {$cell_area - [dict get $masters $base]}]
    if {$change > 0} {
      add classes "upsized" 1 $change
    } elseif {$change < 0} {
      add classes "downsized" 1 $change
    }
    continue
  }

  if {$type eq "CORE_ANTENNACELL"} {
    set class "antenna diodes"
  } elseif {$on_clock} {
    set class [expr {$gate ? "clock gate clones" : "clock tree"}]
    if {!$gate} {
      add clock_names [name_prefix $name] 1 $cell_area
    }
  } elseif {[string match *__conb_* $master]} {
    set class "tie cells added"
  } elseif {$tree ne ""} {
    set prefix [name_prefix $name]
    if {[regexp {^(input|output)$} $prefix]} {
      set class "port buffers"
    } elseif {$prefix eq "hold"} {
      set class "hold buffers"
    } else {
      set class "repair buffers"
      add patterns $prefix 1 $cell_area
      lassign $tree net_class unit label loads
      add net_classes $net_class 1 $cell_area
      add units $unit 1 $cell_area
      add trees [list $label $net_class $loads] 1 $cell_area
      if {$loads < 4} {
        set fanout "1 to 3"
      } elseif {$loads < 16} {
        set fanout "4 to 15"
      } elseif {$loads < 64} {
        set fanout "16 to 63"
      } else {
        set fanout "64 or more"
      }
      add fanouts $fanout 1 $cell_area
    }
  } else {
    set class "other added cells"
  }
  add classes $class 1 $cell_area
  add regions $region 1 $cell_area
  lappend added $name $cell_area
}
if {[dict size $found] < $synthesized_cells / 2 || $mismatched > 0} {
  puts "area_readout: [dict size $found] of $synthesized_cells synthesized cells are in the routed block and\
    $mismatched of them changed function, so the netlist is not this block's"
  finish 0
}
dict for {name master} $synthesized {
  if {![dict exists $found $name]} {
    add classes "synthesized cells removed" -1 [expr {-[dict get $masters $master]}]
  }
}

proc table {title rows} {
  puts ""
  puts [format "%-34s %8s %12s" $title cells "area um2"]
  foreach {key value} $rows {
    lassign $value cells area
    puts [format "%-34s %8d %12.1f" $key $cells $area]
  }
}

puts "area_readout: database $::env(AREA_ODB)"
puts "area_readout: netlist $::env(AREA_NETLIST)"
set main_rows {}
foreach key {"synthesized netlist" "synthesized cells removed" "scan swap" "upsized" "downsized" "clock tree"
    "clock gate clones" "tie cells added" "antenna diodes" "port buffers" "hold buffers" "repair buffers"
    "other added cells"} {
  lappend main_rows $key [dict get $classes $key]
}
lappend main_rows "routed block" [list $routed_cells $routed_area]
table class $main_rows
puts "scan swap and resized rows count changed cells, which add no cells"
table "outside the cell area" [list "well taps" [dict get $classes "well taps"] fill [dict get $classes fill] \
  decap [dict get $classes decap]]

proc by_area {rows} {
  set sorted {}
  foreach {key value} $rows {
    lappend sorted [list $key $value]
  }
  return [concat {*}[lsort -real -decreasing -index {1 1} $sorted]]
}

table "added cells by region" [by_area $regions]
table "clock tree by name" [by_area $clock_names]
table "repair buffers by name" [by_area $patterns]
table "repair buffers by net class" $net_classes
table "repair buffers by tree loads" $fanouts
table "repair buffers by driving unit" [by_area $units]

puts ""
puts [format "%-56s %-12s %6s %8s %10s" "largest repair trees, driver" class loads cells "area um2"]
foreach {key value} [lrange [by_area $trees] 0 23] {
  puts [format "%-56s %-12s %6d %8d %10.1f" {*}$key {*}$value]
}

# flops count at the area of their scan twin, so that only resizing shows
proc sized_area {master_name} {
  set twin [scan_twin $master_name]
  if {$twin ne "" && [regexp {_[0-9]+$} $master_name drive]} {
    set master_name $twin$drive
  }
  if {![dict exists $::masters $master_name]} {
    dict set ::masters $master_name [area [[ord::get_db] findMaster $master_name]]
  }
  return [dict get $::masters $master_name]
}

if {[llength $stages] > 0} {
  set first [dict create]
  set previous [dict create]
  foreach {name original} $changed {
    dict set previous $name [sized_area $original]
  }
  set stage_rows {}
  foreach file [concat $stages [list $::env(AREA_ODB)]] {
    set stage_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $stage_db $file} message]} {
      puts "area_readout: cannot read $file: $message"
      finish 0
    }
    set stage_block [[$stage_db getChip] getBlock]
    set stage [file rootname [file tail $file]]
    set cells 0
    set cells_area 0.0
    foreach {name cell_area} $added {
      if {![dict exists $first $name] && [$stage_block findInst $name] ne "NULL"} {
        dict set first $name $stage
        incr cells
        set cells_area [expr {$cells_area + $cell_area}]
      }
    }
    set resized 0.0
    foreach {name original} $changed {
      set inst [$stage_block findInst $name]
      if {$inst ne "NULL"} {
        set now [sized_area [[$inst getMaster] getName]]
        set resized [expr {$resized + $now - [dict get $previous $name]}]
        dict set previous $name $now
      }
    }
    lappend stage_rows [list $stage $cells $cells_area $resized]
    odb::dbDatabase_destroy $stage_db
  }
  puts ""
  puts [format "%-34s %8s %12s %12s" "stage" "added" "area um2" "resized um2"]
  foreach row $stage_rows {
    puts [format "%-34s %8d %12.1f %12.1f" {*}$row]
  }
}

# every routed cell lands in exactly one row
set total_cells 0
set total_area 0.0
foreach {key value} [lrange $main_rows 0 end-2] {
  if {$key ni {"scan swap" "upsized" "downsized"}} {
    set total_cells [expr {$total_cells + [lindex $value 0]}]
  }
  set total_area [expr {$total_area + [lindex $value 1]}]
}
if {$total_cells != $routed_cells || abs($total_area - $routed_area) > 0.5} {
  puts [format "area_readout: rows sum to %d cells and %.1f um2 against %d and %.1f routed" \
    $total_cells $total_area $routed_cells $routed_area]
  finish 0
}
finish 1
