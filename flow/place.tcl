set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/3_1_global_place.odb
source [file join [file dirname [info script]] load.tcl]

# memory input buffers
# a memory input carries only the macro's small gate area, so a long route
# into it took dozens of diodes and broke the slew limit. Each data, address
# and select input gets a buffer just outside the halo, so that the long
# route ends on a cell gate and the stub into the macro stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set pin_buffers 0

# a stub into a pin on the south or north edge runs straight up or down when
# the buffer's output lies under the pin. With the output 0.42 um to one
# side, the router jogged on met4 at the macro's edge and left a spacing
# fault there, so the buffer is placed on the site that brings its output
# nearest to the pin's centre.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
set output_box [[lindex [[$pin_buffer findMTerm X] getMPins] 0] getBBox]
set output_x [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
proc aligned_x {pin_x} {
  set origin [expr {$pin_x - $::output_x - $::row_x}]
  return [expr {$::row_x + round(double($origin) / $::site_width) * $::site_width}]
}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distances [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set width [$pin_buffer getWidth]
    switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
      south {
        set location [list [aligned_x $x] [expr {[$box yMin] - $halo - 2 * $row_height}]]
      }
      north {
        set location [list [aligned_x $x] [expr {[$box yMax] + $halo + $row_height}]]
      }
      west {
        set location [list [expr {[$box xMin] - $halo - 2 * $width}] $y]
      }
      east {
        set location [list [expr {[$box xMax] + $halo + $width}] $y]
      }
    }
    incr pin_buffers
    set buffer [odb::dbInst_create $block $pin_buffer memory_input_$pin_buffers]
    set stub [odb::dbNet_create $block memory_input_net_$pin_buffers]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $stub setDoNotTouch 1
  }
}
global_connect
puts "memory inputs: $pin_buffers buffers"

# ports and electrical repair
# without a wire length bound the repair drove channel nets of up to 1 mm
# from one buf_12 or drive-16 cell, and once detailed routing had detoured
# them and the antenna repair had loaded them with diodes, their slew at ss
# broke the limit. Repeaters every 400 um keep each segment short.
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -max_wire_length 400
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup repair at the slow corner
repair_timing -setup -skip_last_gasp
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/3_place.odb
