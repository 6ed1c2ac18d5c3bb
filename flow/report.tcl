# ============================================================================
# report.tcl : placed timing and cell count in one mode
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage 3_2_detail_place
read_constraints $mode
estimate_parasitics -placement

puts "Mode $mode, slow corner, placement parasitics"
report_timing_summary "detailed placement ($mode)"

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set taps 0
set macros 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Cells %d (%.1f um2), taps %d, SRAMs %d" $cells $cell_area $taps $macros]

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
