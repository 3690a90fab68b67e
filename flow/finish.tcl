set flow_dir $::env(FLOW_DIR)
set design_input $flow_dir/5_2_repair.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# filler cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# database and DEF come before any extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# netlist without fill and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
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
write_verilog -remove_cells $physical $flow_dir/6_final.v

# parasitics for the clock and timing checks
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
