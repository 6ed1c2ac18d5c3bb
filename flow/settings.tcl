# ============================================================================
# settings.tcl : layout flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design_top          cse
set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set site_name           asap7sc7p5t
set threshold_flavors   {L R SL}
set macro_masters       {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64}

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           {}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs          {}
set macro_libs          {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner only: setup is judged at SS, and hold is repaired after the tree
set library_dir         $platform_dir/lib/NLDM
set cell_libs           {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*DC*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.52
set utilization_tolerance 0.01
set aspect_ratio        5.0
set aspect_tolerance    0.1
# The margin and a core height of whole groups of 8 rows (2.16 um) keep
# both core edges on the 0.048 um M4 track grid, so that the pins of SRAMs
# flush with either edge land on tracks.
set core_margin_um      2.16
set row_height_um       0.270
set site_width_um       0.054
set row_multiple        8
# Outline frozen at RTL freeze (489.672 x 101.52 um die), which later
# netlists keep instead of the size that their cell area would give
set frozen_core_sites   8988
set frozen_core_rows    360

# Cells that come after synthesis
set hold_buffer_master  BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set cts_buffer_master   BUFx12_ASAP7_75t_L
set cts_sinks_per_buffer 20

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
set scan_swap           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep_pattern   {*first_stage* *second_stage*}

# ----------------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------------
# Planned share of the core width, recomputed from the cell area by unit.
set regions {
  clocking {share 0.06 units {u_clkgen u_ring_node}}
  quarter  {share 0.13 units {u_scheduler u_regs u_measure}}
  core     {share 0.52 units {u_report_port u_peak u_ingress u_sample_buffer u_correlator}}
  half     {share 0.29 units {u_estimator u_transform u_sss u_pbch u_llr_port}}
}
set region_min_share    0.04
set region_density_spread 0.15

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each row gives its region, its edge, the units whose SRAMs stand there
# (west to east) and the side that all their pins face. One pin side faces
# each gap, so that no two SRAMs feed one channel from both sides.
set macro_rows {
  {quarter north {u_scheduler u_measure}                  east}
  {core    south {u_peak u_sample_buffer u_correlator}   west}
  {half    south {u_transform}                           west}
  {half    north {u_pbch}                                west}
}
# A 256x64 SRAM has 74 inputs, about 370 hold buffers (27 um2). The channel
# is wider than the 6 um that area alone needs, to leave tracks for the pin
# escapes of its 140 pins.
set macro_channel_um    8.0
set macro_halo_um       0.5
set macro_gap_min_um    4.0

# Root multiplexers and gates stand this far inside the west core edge
set clock_ports         {clk_core clk_scan clk_ring}
set clock_root_inset_um 3.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance_um     25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Prefix, edge, region and layers of each interface. A share range narrows
# the region.
set pin_groups {
  sample_      {edge bottom region core    from 0.00 to 1.00 layers {M5}}
  report_      {edge top    region core    from 0.00 to 0.25 layers {M5}}
  llr_         {edge top    region half    from 0.00 to 1.00 layers {M5}}
  clk_         {edge left   region all     from 0.40 to 0.60 layers {M4 M6}}
  rst_         {edge left   region all     from 0.30 to 0.70 layers {M4 M6}}
  test_mode    {edge left   region all     from 0.30 to 0.70 layers {M4 M6}}
  ring_        {edge left   region all     from 0.60 to 1.00 layers {M4 M6}}
  scan_        {edge left   region all     from 0.00 to 0.40 layers {M4 M6}}
}
set pin_layers_horizontal {M4 M6}
# Signal pins are those of releases 1.0 to 1.1 (flow/frozen_pins.tcl, from
# their abstract), and the groups above only check that every port has one.
set pins_frozen         1
set pin_layers_vertical   {M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power_net           VDD
set ground_net          VSS
set rail_width_um       0.018
set m5_strap            {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 20.0 offset 2.000}
set m8_strap            {width 1.600 spacing 1.600 pitch 20.0 offset 4.000}
set m9_strap            {width 1.600 spacing 1.600 pitch 20.0 offset 2.000}
# Default via arrays at M6-M7 and M8-M9 break the cut spacing rules.
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# The kit's RC file leaves M8 and M9 without resistance; these are the
# extraction rules' values.
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set max_clock_layer     M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density   0.62
set guide_overflow      0.35
set placement_seed      1
set placement_pad_sites 0
