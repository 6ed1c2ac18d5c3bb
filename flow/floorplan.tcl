# ============================================================================
# floorplan.tcl : core size, rows and tracks
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

# Constant inputs share one tie cell per value after synthesis, and such a
# net would reach across the block. Each load gets its own tie cell.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    lappend tie_masters $master_name
  }
}
foreach master_name [lsort -unique $tie_masters] {
  set pin [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  repair_tie_fanout $master_name/$pin
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc master_area {name} {
  global db dbu
  set master [$db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Area by kind
# ----------------------------------------------------------------------------
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set macro_count 0
set macro_inputs 0
set flop_count  0
set scan_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set master_name [$master getName]
  foreach {plain scan} $scan_swap {
    if {[regexp "^${plain}_ASAP7_75t_(.*)\$" $master_name -> flavor]} {
      incr flop_count
      set keep 0
      foreach pattern $scan_keep_pattern {
        if {[string match $pattern [$inst getName]]} {
          set keep 1
        }
      }
      if {!$keep} {
        set scan_cell ${scan}_ASAP7_75t_$flavor
        set scan_area [expr {$scan_area + [master_area $scan_cell] - $area}]
      }
    }
  }
}

set hold_count [expr {$macro_inputs * $hold_buffers_per_input}]
set hold_area  [expr {$hold_count * [master_area $hold_buffer_master]}]
set cts_count  [expr {int(ceil(double($flop_count) / $cts_sinks_per_buffer))}]
set cts_area   [expr {$cts_count * [master_area $cts_buffer_master]}]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# Taps depend on the core width, so the size is found in two passes.
set tap_area_each [master_area $tap_master]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set content [expr {$cell_area + $scan_area + $hold_area + $cts_area + $tap_area + $macro_area}]
  set core_area_target [expr {$content / $target_utilization}]
  set core_height [expr {sqrt($core_area_target / $aspect_ratio)}]
  set row_count [expr {int(round($core_height / $row_height_um / $row_multiple)) * $row_multiple}]
  set core_height [expr {$row_count * $row_height_um}]
  set site_count [expr {int(ceil($core_area_target / $core_height / $site_width_um))}]
  set core_width [expr {$site_count * $site_width_um}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance_um)) + 2}]
  set tap_area [expr {$row_count * $taps_per_row * $tap_area_each}]
}

if {[info exists frozen_core_sites]} {
  set site_count  $frozen_core_sites
  set row_count   $frozen_core_rows
  set core_width  [expr {$site_count * $site_width_um}]
  set core_height [expr {$row_count * $row_height_um}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance_um)) + 2}]
  set tap_area [expr {$row_count * $taps_per_row * $tap_area_each}]
}

set core_area [expr {$core_width * $core_height}]
set content [expr {$cell_area + $scan_area + $hold_area + $cts_area + $tap_area + $macro_area}]

puts "Core size"
puts [format "  %-34s %10d %10.1f um2" "standard cells (synthesis)" $cell_count $cell_area]
puts [format "  %-34s %10d %10.1f um2" "scan flip-flop growth" $flop_count $scan_area]
puts [format "  %-34s %10d %10.1f um2" "SRAM hold buffers ($macro_inputs inputs)" $hold_count $hold_area]
puts [format "  %-34s %10d %10.1f um2" "clock tree buffers" $cts_count $cts_area]
puts [format "  %-34s %10s %10.1f um2" "tap cells (estimate)" "" $tap_area]
puts [format "  %-34s %10d %10.1f um2" "SRAM macros" $macro_count $macro_area]
puts [format "  %-34s %10s %10.1f um2" "total" "" $content]
puts [format "  %-34s %10s %10.1f um2" "core at [expr {$target_utilization * 100}]%" "" [expr {$content / $target_utilization}]]
puts [format "  %-34s %10s %10.2f um (%d rows)" "core height" "" $core_height $row_count]
puts [format "  %-34s %10s %10.2f um (%d sites)" "core width" "" $core_width $site_count]
puts [format "  %-34s %10s %10.2f" "aspect ratio" "" [expr {$core_width / $core_height}]]
puts [format "  %-34s %10s %10.1f %%" "planned utilization" "" [expr {100.0 * $content / $core_area}]]

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
set die_width  [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
               [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]] \
  -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
