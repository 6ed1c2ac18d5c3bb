# ============================================================================
# global_place.tcl : placement guides and timing-driven global placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_pdn
read_constraints func

set_routing_layers \
  -signal $min_routing_layer-$max_routing_layer \
  -clock  $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# The placer closes every region to all other cells, so a region is a fence
# to it. The strips are therefore fences for a first placement by wire
# length only, and are removed before the timing-driven placement, which
# goes on from there and may take a cell across a boundary where its paths
# pull it. Every cell must then belong to a strip: cells without a unit
# join the widest one. The first placement stops at an overflow above the
# two (0.3 and 0.18) at which the timing-driven placement buffers and sizes,
# so that both of its repairs still run.
set region_file [open $flow_dir/regions.txt]
set widest ""
set widest_span 0
while {[gets $region_file line] >= 0} {
  lassign $line region x0 x1
  set guide [odb::dbRegion_create $block $region]
  $guide setRegionType EXCLUSIVE
  odb::dbBox_create $guide [expr {round($x0 * $dbu)}] [$core yMin] [expr {round($x1 * $dbu)}] [$core yMax]
  set group($region) [odb::dbGroup_create $guide $region]
  set guided($region) 0
  if {$x1 - $x0 > $widest_span} {
    set widest $region
    set widest_span [expr {$x1 - $x0}]
  }
}
close $region_file

dict for {region rule} $regions {
  foreach unit [dict get $rule units] {
    set region_of($unit) $region
  }
}
array set unit_by_inst [cell_units $block]

set without_unit 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [is_macro $inst]} {
    continue
  }
  if {[info exists unit_by_inst($inst)]} {
    set region $region_of($unit_by_inst($inst))
  } else {
    set region $widest
    incr without_unit
  }
  $group($region) addInst $inst
  incr guided($region)
}

puts "Placement guides"
foreach region [array names group] {
  puts [format "  %-10s %6d cells" $region $guided($region)]
}
puts [format "  %d cells without a unit join %s" $without_unit $widest]

global_placement \
  -density $placement_density \
  -overflow $guide_overflow \
  -random_seed $placement_seed \
  -pad_left $placement_pad_sites \
  -pad_right $placement_pad_sites

foreach region [array names group] {
  set guide [$group($region) getRegion]
  odb::dbGroup_destroy $group($region)
  odb::dbRegion_destroy $guide
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement \
  -timing_driven \
  -virtual_cts \
  -skip_initial_place \
  -density $placement_density \
  -random_seed $placement_seed \
  -pad_left $placement_pad_sites \
  -pad_right $placement_pad_sites

estimate_parasitics -placement
report_timing_summary global_place

save_stage 3_1_global_place
