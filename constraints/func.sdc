# polar_decoder, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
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
# Functional mode holds scan shift and test mode off. The flow sets
# FLOW_SCAN_FREE to leave both free, so that shift paths get timed and hold-repaired there.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock ports take their driver once the tree is built. Before that the port drives
# every register, and the placer's repair recomputes that driver's delay at each net it mends.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk apb_pclk}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side [at_mean_arrival apb_pclk]

# core_clk: input stream, demapper alongside
set_input_delay {*}$core_side -max 360 [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {in_valid in_first in_data[*]}]
set_output_delay {*}$core_side -max 360 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]

# core_clk: output stream, CRC checker across the modem
set_input_delay {*}$core_side -max 450 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]
set_output_delay {*}$core_side -max 450 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {out_valid out_last out_data[*]}]

# core_clk: chains 0 to 7, idle here, 40% of the period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 363.6 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 363.6 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out

# apb_pclk: APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 2500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# apb_pclk: chain 8, idle here, 40% of the period
set_input_delay {*}$apb_side -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[8]}]

# core_clk: test controls, which the tester drives with the core clock
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_side -max 363.6 $test_controls
set_input_delay {*}$core_side -min 0 $test_controls

# In the flow only, the free test controls change at the shift rate, not the core rate,
# so their setup gets ten core periods and their hold stays at the launch edge. Neither
# sign-off mode uses this, since both hold scan_en and scan_mode constant. The proof and
# the test protocol that it rests on are in the specification, "Constraints", "Ports".
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_multicycle_path -setup 10 -from $test_controls
    set_multicycle_path -hold 9 -from $test_controls
}

# Resets
# Both resets assert asynchronously and are released through reset_sync,
# so they are bounded to one core period and have no hold requirement.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# Release is resynchronized, so hold at the first synchronizer stage does not apply.
# In the flow only, the resets keep their hold and removal, timed as scan shift times them
# (the tester drives them like any input, from the clock's mean arrival), so that the flow's
# hold repair covers both modes.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
    set_input_delay {*}$apb_side -min 0 [get_ports apb_presetn]
} else {
    set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
}

# Clock-domain crossings
# Configuration and status cross by a four-phase handshake through two-flop
# synchronizers, and the held words are stable for three receiving edges before
# capture, so each direction is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same handshake, status and acknowledge from the core back to APB.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same for the core to APB direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
