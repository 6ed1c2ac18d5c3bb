tests/unit/array/tb_array.sv
rtl/cse_clkgen.v
rtl/cse_clock_mux.v
rtl/cse_test_mux.v
rtl/cse_reset_sync.v
rtl/cse_sync.v
rtl/cse_clock_gate.v
rtl/cse_sram_256x64.v
rtl/cse_sram_256x32.v
rtl/cse_sram_256x34.v
rtl/cse_ingress.v
rtl/cse_sample_buffer.v
rtl/cse_corr_lane.v
rtl/cse_correlator.v
rtl/cse_peak.v
tb/macros/fakeram_256x64.v
tb/macros/fakeram7_256x32.v
tb/macros/fakeram7_256x34.v
tb/cells/ICGx1_ASAP7_75t_L.v
tb/cells/INVx1_ASAP7_75t_L.v
tb/cells/AO22x1_ASAP7_75t_L.v
tb/cells/NAND2x2_ASAP7_75t_SL.v
