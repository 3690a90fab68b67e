set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

if {[string match *.odb $design_input]} {
  read_db $design_input
} else {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $design_input
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
