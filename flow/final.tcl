# ============================================================================
# final.tcl : final database, netlist, parasitics and timing
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_2_route
set ::clock_tree_built 1
read_mode_constraints

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final

# Netlist without the cells that carry no logic
set physical_cells {}
foreach flavor $threshold_flavors {
  lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
lappend physical_cells $tap_master
write_verilog -remove_cells $physical_cells $flow_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef

report_corner_summary "extraction"
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $flow_dir/reports/6_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/reports/6_hold_paths.txt

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
dict set kinds fill 0
dict set kinds tap 0
dict set kinds sram 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    dict incr kinds sram
  } elseif {[$master getName] in $physical_cells} {
    dict incr kinds [expr {[$master getName] eq $tap_master ? "tap" : "fill"}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Cells %d (%.1f um2), taps %d, fillers %d, SRAMs %d" \
        $cells $cell_area [dict get $kinds tap] [dict get $kinds fill] [dict get $kinds sram]]
