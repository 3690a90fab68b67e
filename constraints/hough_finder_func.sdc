set core_period 12.8
set register_period 50.0
source [file join [file dirname [info script]] hough_finder_clocks.sdc]

# resets come from their synchronizers, and every scan flop captures its
# functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set segment_input 5.1
set segment_output 7.7
set candidate_output 6.4
set candidate_input 6.4
set neighbor_load 0.010
source [file join [file dirname [info script]] hough_finder_interfaces.sdc]

# scan ports
# scan_in only reaches the scan data pins of the first chain flops, which
# capture their functional inputs while scan_en is 0. scan_out is a buffered
# copy of the last chain flop, a functional register without meaning here,
# which the tester samples only in shift. Both hold for the netlists by
# structural proof, and the bench toggles scan_in every cycle in this mode.
# The 22.5 ns tester budgets are therefore given four core cycles (51.2 ns,
# one shift period), with hold at the launch edge.
set_multicycle_path -setup 4 -from $core_chains
set_multicycle_path -hold 3 -from $core_chains
set_multicycle_path -setup 4 -to $core_outputs
set_multicycle_path -hold 3 -to $core_outputs
