# ============================================================================
# route.tcl : global route, timing at the routes, detailed route
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 4_1_cts
set ::clock_tree_built 1
read_mode_constraints

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7. Clock nets above the leaves take M5 and M6, as
# the tree was estimated.
set trunk_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Congestion is allowed here so that the report shows where it lies. The
# router's own check then routes a copy to its end, and detailed routing is
# refused below unless that copy leaves no gcell edge short of tracks.
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
report_wire_length -global_route -summary

set overflow_file $reports/5_1_overflow.txt
set routable [check_routability -allow_congestion -report_file $overflow_file]

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_summary "global route"

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# The moved and new cells are routed again before timing is read.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing -spef_file $flow_dir/5_1_global_route.spef
report_corner_summary "repair at global route"
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/5_1_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_hold_paths.txt

save_stage 5_1_global_route

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# Detailed routing starts only on a routable layout with setup within 5% of
# the core period, since a far miss is cheaper to mend before the wires exist.
set setup_floor_ps -44.0
set hold_floor_ps  -10.0
set worst_setup ""
set worst_hold  ""
dict for {scene mode} $scene_modes {
  set_mode $mode
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
set_mode func
puts [format "Gate: routable %s, setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
        $routable $worst_setup $setup_floor_ps $worst_hold $hold_floor_ps]
if {!$routable || $worst_setup < $setup_floor_ps || $worst_hold < $hold_floor_ps} {
  error "not routed in detail: see $overflow_file and the slack above"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $reports/5_2_route_drc.rpt

# The technology LEF of ASAP7 has no antenna rules, so no antenna check or
# repair runs.

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant, so each gets its own fillers.
set fill_cells {}
foreach flavor $threshold_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_2_route
