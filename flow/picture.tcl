# ============================================================================
# picture.tcl : picture of the placed layout
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/3_2_detail_place.def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Region outlines
# ----------------------------------------------------------------------------
# Regions are drawn as outlines only; they exist in this session alone and
# are not written back. Their names go to a label list for the annotation.
set labels [open $flow_dir/picture_labels.txt w]
set region_file [open $flow_dir/regions.txt]
while {[gets $region_file line] >= 0} {
  lassign $line region x0 x1
  set outline [odb::dbRegion_create $block $region]
  odb::dbBox_create $outline [expr {round($x0 * $dbu)}] [$core yMin] [expr {round($x1 * $dbu)}] [$core yMax]
  set middle [expr {($x0 + $x1) / 2.0 * $dbu / ([$die xMax] - [$die xMin])}]
  puts $labels [format "%.4f %s" $middle $region]
}
close $region_file
close $labels

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
# The grid hides the cells, and the taps would fill the SRAM channels. Cells
# are drawn only at about 8 pixels a micron, so the image is made large and
# scaled down afterwards.
set options {}
foreach option {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
  {Misc/Regions true}
} {
  lappend options -display_option $option
}
save_image -width 3200 {*}$options $flow_dir/cse_placed_full.png
