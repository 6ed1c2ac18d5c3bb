# ============================================================================
# macros.tcl : regions, SRAMs, clock roots and taps
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------
set region_names [dict keys $regions]
foreach region $region_names {
  foreach unit [dict get $regions $region units] {
    set region_of($unit) $region
  }
}
array set unit_by_inst [cell_units $block]

# ----------------------------------------------------------------------------
# Content of each region
# ----------------------------------------------------------------------------
foreach region $region_names {
  set logic($region)  0.0
  set fixed($region)  0.0
  set flops($region)  0
  set macros($region) {}
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set hold_each [master_area [$db findMaster $hold_buffer_master]]
set cts_each  [master_area [$db findMaster $cts_buffer_master]]
set unassigned 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists unit_by_inst($inst)]} {
    if {[is_macro $inst]} {
      error "macros: SRAM [$inst getName] belongs to no region"
    }
    set unassigned [expr {$unassigned + [master_area $master]}]
    continue
  }
  set region $region_of($unit_by_inst($inst))
  if {[is_macro $inst]} {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set height [expr {double([$master getHeight]) / $dbu}]
    set keepout [expr {($macro_channel_um + $macro_halo_um) * $height}]
    set fixed($region) [expr {$fixed($region) + [master_area $master] + $keepout}]
    set logic($region) [expr {$logic($region) + $inputs * $hold_buffers_per_input * $hold_each}]
    lappend macros($region) $inst
    continue
  }
  set logic($region) [expr {$logic($region) + [master_area $master]}]
  if {[$master isSequential]} {
    incr flops($region)
    set logic($region) [expr {$logic($region) + $cts_each / $cts_sinks_per_buffer}]
  }
}

# ----------------------------------------------------------------------------
# Region widths
# ----------------------------------------------------------------------------
# Each region takes its fixed area (SRAMs and their channels) plus its logic
# at one density common to all regions. A region is never narrower than its
# floor: a share of the core, and the width of its widest SRAM row with the
# least gaps. Regions held at their floor leave the density to the others.
foreach region $region_names {
  set floor($region) [expr {$region_min_share * $core_width}]
}
foreach row $macro_rows {
  lassign $row region edge units pin_side
  set need 0.0
  set count 0
  foreach inst $macros($region) {
    if {$unit_by_inst($inst) in $units} {
      set need [expr {$need + double([[$inst getMaster] getWidth]) / $dbu + $macro_channel_um}]
      incr count
    }
  }
  set need [expr {$need + ($count + 1) * $macro_gap_min_um}]
  if {$need > $floor($region)} {
    set floor($region) $need
  }
}

set held {}
for {set pass 0} {$pass <= [llength $region_names]} {incr pass} {
  set free_area [expr {$core_width * $core_height}]
  set free_logic 0.0
  foreach region $region_names {
    if {$region in $held} {
      set free_area [expr {$free_area - $floor($region) * $core_height}]
    } else {
      set free_area [expr {$free_area - $fixed($region)}]
      set free_logic [expr {$free_logic + $logic($region)}]
    }
  }
  set density [expr {$free_logic / $free_area}]
  set changed 0
  foreach region $region_names {
    if {$region in $held} {
      set width($region) $floor($region)
      continue
    }
    set width($region) [expr {($fixed($region) + $logic($region) / $density) / $core_height}]
    if {$width($region) < $floor($region)} {
      lappend held $region
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

set x $core_x0
set region_table [open $flow_dir/regions.txt w]
puts "Regions"
puts [format "  %-10s %9s %9s %7s %7s %7s %9s %9s" region x0_um x1_um plan_% new_% flops logic_um2 fixed_um2]
foreach region $region_names {
  set x_start($region) $x
  if {$region eq [lindex $region_names end]} {
    set x_end($region) $core_x1
  } else {
    set x_end($region) [expr {$core_x0 + [snap [expr {$x - $core_x0 + $width($region)}] $site_width_um]}]
  }
  set x $x_end($region)
  set share [expr {($x_end($region) - $x_start($region)) / $core_width}]
  puts [format "  %-10s %9.2f %9.2f %7.1f %7.1f %7d %9.1f %9.1f" $region $x_start($region) $x_end($region) \
    [expr {100 * [dict get $regions $region share]}] [expr {100 * $share}] $flops($region) $logic($region) $fixed($region)]
  puts $region_table [format "%s %.3f %.3f" $region $x_start($region) $x_end($region)]
}
close $region_table
puts [format "  logic density in the free area %.3f; cells outside any unit %.1f um2" $density $unassigned]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Pins are on the west edge in R0 and on the east edge in MY. Every SRAM of
# a row faces the same way and has its hold-buffer channel on that side.
set placed {}
set channels {}
foreach row $macro_rows {
  lassign $row region edge units pin_side
  if {$pin_side ni {west east} || $edge ni {north south}} {
    error "macros: row $row needs an edge north or south and a pin side west or east"
  }
  set row_insts {}
  foreach unit $units {
    set unit_insts {}
    foreach inst $macros($region) {
      if {$unit_by_inst($inst) eq $unit} {
        lappend unit_insts $inst
      }
    }
    if {$unit_insts eq {}} {
      error "macros: no SRAM of $unit in region $region"
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_insts] {
      lappend row_insts $inst
    }
  }

  set used 0.0
  foreach inst $row_insts {
    set used [expr {$used + double([[$inst getMaster] getWidth]) / $dbu + $macro_channel_um}]
  }
  set span [expr {$x_end($region) - $x_start($region)}]
  set gap [expr {($span - $used) / ([llength $row_insts] + 1)}]
  if {$gap < 0} {
    error "macros: SRAMs of $region $edge need $used um, the region has $span um"
  }

  set x [expr {$x_start($region) + $gap}]
  foreach inst $row_insts {
    set master [$inst getMaster]
    set macro_width  [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    if {$pin_side eq "east"} {
      set orientation MY
      set macro_x $x
    } else {
      set orientation R0
      set macro_x [expr {$x + $macro_channel_um}]
    }
    set macro_x [expr {$core_x0 + [snap [expr {$macro_x - $core_x0}] $site_width_um]}]
    if {$edge eq "south"} {
      set macro_y $core_y0
    } else {
      set macro_y [expr {$core_y1 - $macro_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # Channel kept free of logic for the hold buffers
    if {$orientation eq "MY"} {
      set channel_x0 [expr {$macro_x + $macro_width}]
      set channel_x1 [expr {$channel_x0 + $macro_channel_um}]
    } else {
      set channel_x1 $macro_x
      set channel_x0 [expr {$macro_x - $macro_channel_um}]
    }
    lappend channels [list $channel_x0 $macro_y $channel_x1 [expr {$macro_y + $macro_height}]]

    puts [format "  %-44s %-16s %s %8.3f %7.3f  channel %8.3f-%8.3f" [$inst getName] [$master getName] \
      $orientation $macro_x $macro_y $channel_x0 $channel_x1]
    lappend placed $inst
    set x [expr {$x + $macro_width + $macro_channel_um + $gap}]
  }
}

foreach region $region_names {
  foreach inst $macros($region) {
    if {$inst ni $placed} {
      error "macros: [$inst getName] is in no SRAM row"
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The root multiplexers (two levels of gates behind the clock ports) and the
# clock gates behind them (the three root gates) are fixed together at the
# clock entry, in the middle of the west edge, so that the tree starts there.
set mux_levels 2
set roots {}
set nets {}
foreach port $clock_ports {
  lappend nets [[$block findBTerm $port] getNet]
}
for {set level 0} {$level <= $mux_levels && $nets ne {}} {incr level} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$inst in $roots} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend roots $inst
        continue
      }
      if {[$master isSequential]} {
        continue
      }
      if {$level == $mux_levels} {
        continue
      }
      lappend roots $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
  }
  set nets $next_nets
}
if {[llength $roots] == 0} {
  error "macros: no clock root cell behind $clock_ports"
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set middle_row [lsearch -integer -sorted -bisect $row_ys [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_x [expr {[$core xMin] + round($clock_root_inset_um * $dbu)}]
set site [expr {round($site_width_um * $dbu)}]
set index 0
foreach inst $roots {
  set row_y [lindex $row_ys [expr {$middle_row + $index - [llength $roots] / 2}]]
  set row [dict get $rows_by_y $row_y]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + ($root_x - $row_x + $site - 1) / $site * $site}]
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && [$box yMin] == $row_y && [$box xMax] > $x && [$box xMin] < $x + [[$inst getMaster] getWidth]} {
      set x [expr {$x + ([$box xMax] - $x + $site - 1) / $site * $site}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "  clock root %-34s %-22s %8.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
  incr index
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# The placer honours only hard blockages, and the legalizer rejects fixed
# cells under them. Each channel is therefore blocked row by row, around the
# taps and end caps that stand in it, which the hold buffers will need.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![is_macro $inst]} {
    set cell [$inst getBBox]
    dict lappend fixed_spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}

proc block_span {x0 x1 y0 y1} {
  global dbu blockage_count
  create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  incr blockage_count
}

set blockage_count 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set start [expr {max($x0, [$box xMin])}]
    set stop  [expr {min($x1, [$box xMax])}]
    set taken {}
    if {[dict exists $fixed_spans [$box yMin]]} {
      set taken [lsort -integer -index 0 [dict get $fixed_spans [$box yMin]]]
    }
    foreach span $taken {
      lassign $span taken_x0 taken_x1
      if {$taken_x1 <= $start || $taken_x0 >= $stop} {
        continue
      }
      if {$taken_x0 > $start} {
        block_span $start $taken_x0 [$box yMin] [$box yMax]
      }
      set start $taken_x1
    }
    if {$stop > $start} {
      block_span $start $stop [$box yMin] [$box yMax]
    }
  }
}
puts "  [llength $channels] channels blocked by $blockage_count row pieces"

# ----------------------------------------------------------------------------
# Start positions
# ----------------------------------------------------------------------------
# Every cell of a unit starts at the middle of its unit's strip, so that pin
# placement and the first placement by wire length begin from the floorplan.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach region $region_names {
  set started($region) 0
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE" || ![info exists unit_by_inst($inst)]} {
    continue
  }
  set region $region_of($unit_by_inst($inst))
  $inst setLocation [expr {round(($x_start($region) + $x_end($region)) / 2.0 * $dbu)}] $middle_y
  $inst setPlacementStatus PLACED
  incr started($region)
}
foreach region $region_names {
  puts [format "  %-10s %6d cells start in the middle of the strip" $region $started($region)]
}

save_stage 2_3_macros
