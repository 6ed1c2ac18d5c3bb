# ============================================================================
# cse_func.sdc : functional mode constraints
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
set core_period    888.9
set quarter_period 3555.6
set ring_period    10000.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_half and clk_quarter
# The root gates pass every second and every fourth core edge, with the high
# phase of the core clock, so both are generated on the gate outputs.
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clkgen.u_half_gate.u_cell/GCLK]
# Quarter root, same gate cell as the half root
create_generated_clock -name clk_quarter -source [get_ports clk_core] \
  -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clkgen.u_quarter_gate.u_cell/GCLK]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Functional mode selects clk_core and clk_ring at the root multiplexers
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]
# The tester parks the scan clock low outside test mode
set_case_analysis 0 [get_ports clk_scan]
# Scan inputs are tied low outside test mode
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# Interfaces on clk_core
# ============================================================================
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# Samples (south)
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core_reference -max 355 $sample_inputs
set_input_delay {*}$core_reference -min 0   $sample_inputs

# Reports (north)
set report_outputs [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core_reference -max 400 $report_outputs
set_output_delay {*}$core_reference -min 0   $report_outputs
set_input_delay  {*}$core_reference -max 400 [get_ports report_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports report_ready]

# LLRs (north)
set llr_outputs [get_ports {llr_data[*] llr_valid}]
set_output_delay {*}$core_reference -max 445 $llr_outputs
set_output_delay {*}$core_reference -min 0   $llr_outputs
set_input_delay  {*}$core_reference -max 445 [get_ports llr_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports llr_ready]

# ============================================================================
# Register ring on clk_ring
# ============================================================================
set ring_reference [at_mean_arrival clk_ring]

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_reference -max 4500 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ============================================================================
# Ring crossing
# ============================================================================
# Request and acknowledge pass two-stage synchronizers. The access (address,
# write flag and data) and the read data are held stable until the handshake
# ends. The paths are bounded to one quarter period so that held data has
# settled before the synchronized request or acknowledge is seen.
# Ring node to register block
set_max_delay $quarter_period -ignore_clock_latency \
  -from [get_clocks clk_ring] -to [get_clocks clk_quarter]
# No hold check from ring to quarter, because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_quarter]
# Register block to ring node
set_max_delay $quarter_period -ignore_clock_latency \
  -from [get_clocks clk_quarter] -to [get_clocks clk_ring]
# No hold check from quarter to ring, because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks clk_ring]

# ============================================================================
# Engine readiness
# ============================================================================
# engine_ready leaves the clock generator on clk_core and enters a two-stage
# synchronizer in the ring node, bounded to one core period.
# Clock generator to ring node
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check from core to ring, because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ============================================================================
# Reset ports
# ============================================================================
# rst_core_n and rst_ring_n are asynchronous and reach only the first stages
# of their synchronizers. Each is bounded to one period of the clock that
# takes it.
# Core reset into its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_core_n]
# Ring reset into its synchronizer
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# No hold check on the asynchronous ring reset
set_false_path -hold -from [get_ports rst_ring_n]
