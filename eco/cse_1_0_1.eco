# ============================================================================
# cse_1_0_1.eco : select drivers of the root multiplexers, release 1.0.1
# ============================================================================
# Starts from the 1.0 database (after release.eco).

# Functional select
# One INVx1 from test_mode drives both functional gates' B pins over 25 um
# of wire, at 108 to 142 ps of slew at SS. The open timer carries that slew
# through the constant pin into the gates' outputs (40.6 against 11.3 ps)
# and every clock sink behind them. Two stages beside the gates bring the
# pins under the clock's own slew: the BUFx12f drives the two pins, and the
# BUFx6f ahead of it takes the slow edge.
buffer BUFx12f_ASAP7_75t_SL _1966_  u_clkgen.u_core_mux.u_functional_gate/B u_clkgen.u_ring_mux.u_functional_gate/B
buffer BUFx6f_ASAP7_75t_SL  _1966_  cse_1_0_1_buffer_1/A

# Test select
# The same for clk_scan in shift mode, whose test gates' B pins see 92 to
# 120 ps from an INVx1
buffer BUFx12f_ASAP7_75t_SL net9339 u_clkgen.u_core_mux.u_test_gate/B u_clkgen.u_ring_mux.u_test_gate/B
buffer BUFx6f_ASAP7_75t_SL  net9339 cse_1_0_1_buffer_3/A
