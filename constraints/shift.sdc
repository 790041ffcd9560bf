# polar_decoder, scan shift mode (ps, fF)

# Clocks, both from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV and aging
set_timing_derate -cell_delay -late 1.092
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# The SRAM has a typical view only, so it takes 10% each way, and the aging on the late side.
set_timing_derate -cell_delay -late 1.144 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]

# Transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# Test controls
# Shift mode: every scan flop takes its scan input, and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high through shift.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock ports take their driver once the tree is built. Before that the port drives
# every register, and the placer's repair recomputes that driver's delay at each net it mends.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk}]
}

# Port budgets count from the mean clock arrival at the registers.
# Every timed port takes 40% of the shift period at the tester.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_pclk]

# core_clk: streams, chains 0 to 7, test controls and the core reset
set core_inputs [get_ports {in_valid in_first in_data[*] out_ready core_rst_n scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready out_valid out_last out_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# apb_pclk: APB slave, chain 8 and the APB reset
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Clock-domain crossings
# Every chain stays in one domain, and the functional crossings go through
# two-flop synchronizers, so each direction is bounded to one core period as in functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same handshake, status and acknowledge from the core back to APB.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The two tester clocks are not phase-aligned at the block, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same for the core to APB direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
