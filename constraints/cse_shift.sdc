# ============================================================================
# cse_shift.sdc : scan shift mode constraints
# ============================================================================
# Times in ps, capacitances in fF.

# The layout flow sets clock_tree_built and reads this file again once the
# clock tree is built, so that port delays move to the mean register arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================
set scan_period 10000.0

# clk_scan reaches every register through the root multiplexers
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Test mode selects clk_scan at both root multiplexers
set_case_analysis 1 [get_ports test_mode]
# The modem PLL clock is stopped while the chains shift
set_case_analysis 0 [get_ports clk_core]
# The ring clock is stopped while the chains shift
set_case_analysis 0 [get_ports clk_ring]

# ============================================================================
# Environment
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAMs have typical views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Scan interface on clk_scan
# ============================================================================
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival clk_scan]

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_reference -max 2000 $scan_inputs
set_input_delay  {*}$scan_reference -min 0    $scan_inputs
set_output_delay {*}$scan_reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0    [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports on clk_scan
# ============================================================================
# The tester drives and strobes every pin on clk_scan while it shifts, so the
# data ports take the scan budget and no path in this mode is left untimed.
set data_inputs [get_ports {sample_data[*] sample_valid report_ready llr_ready \
                            ring_in_data[*] ring_in_frame}]
set data_outputs [get_ports {report_data[*] report_valid llr_data[*] llr_valid \
                             ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$scan_reference -max 2000 $data_inputs
set_input_delay  {*}$scan_reference -min 0    $data_inputs
set_output_delay {*}$scan_reference -max 2000 $data_outputs
set_output_delay {*}$scan_reference -min 0    $data_outputs

# ============================================================================
# Reset ports
# ============================================================================
# Test mode takes both resets straight from their ports, past the
# synchronizers, to every register. They stay asynchronous to clk_scan and
# are bounded to one scan period.
# Core reset in test mode
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_core_n]
# Ring reset in test mode
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_ring_n]
# No hold check on the asynchronous ring reset
set_false_path -hold -from [get_ports rst_ring_n]
