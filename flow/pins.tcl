# ============================================================================
# pins.tcl : ports by interface and edge
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_macros

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core  [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set region_file [open $flow_dir/regions.txt]
while {[gets $region_file line] >= 0} {
  lassign $line region x0 x1
  set region_span($region) [list $x0 $x1]
}
close $region_file
set region_span(all) [list 0.0 $die_width]

# ----------------------------------------------------------------------------
# Edge stretches closed by SRAMs
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {[$box yMin] == [$core yMin]} {
    exclude_io_pin_region -region bottom:$x0-$x1
  }
  if {[$box yMax] == [$core yMax]} {
    exclude_io_pin_region -region top:$x0-$x1
  }
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set assigned {}
dict for {prefix rule} $pin_groups {
  set names {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string first $prefix $name] == 0} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "pins: no port starts with $prefix"
  }
  set edge [dict get $rule edge]
  set from [dict get $rule from]
  set to   [dict get $rule to]
  if {$edge in {top bottom}} {
    lassign $region_span([dict get $rule region]) x0 x1
    set begin [expr {$x0 + $from * ($x1 - $x0)}]
    set end   [expr {$x0 + $to * ($x1 - $x0)}]
  } else {
    set begin [expr {$core_y0 + $from * ($core_y1 - $core_y0)}]
    set end   [expr {$core_y0 + $to * ($core_y1 - $core_y0)}]
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  puts [format "  %-10s %4d pins  %-6s %9.3f-%9.3f" $prefix [llength $names] $edge $begin $end]
  lappend assigned {*}$names
}

foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ni $assigned} {
    error "pins: port [$port getName] has no interface"
  }
}

# A later netlist keeps the signal pins of releases 1.0 to 1.1, shape for
# shape, so that a top level routed to their abstract still fits.
if {$pins_frozen} {
  source [file join [file dirname [info script]] frozen_pins.tcl]
  set tech [[ord::get_db] getTech]
  foreach entry $frozen_pins {
    lassign $entry name layer_name x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "pins: frozen pin $name is not a port"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus PLACED
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] != 1} {
      error "pins: port [$port getName] has [llength [$port getBPins]] frozen pins"
    }
  }
  puts "Frozen signal pins placed: [llength $frozen_pins]"
} else {
  place_pins \
    -hor_layers $pin_layers_horizontal \
    -ver_layers $pin_layers_vertical \
    -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks
}

save_stage 2_4_pins
