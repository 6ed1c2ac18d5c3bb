# ============================================================================
# route_estimate.tcl : global route of the placed design for congestion
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_detail_place
read_constraints func

set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_clock_layer

# The estimate is read, not kept: congestion is allowed so that the report
# shows where and how much.
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/reports/congestion.rpt
report_wire_length -global_route -summary
