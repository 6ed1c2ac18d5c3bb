# ============================================================================
# pdn.tcl : rails, straps and the top mesh
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern "^${power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern "^${ground_net}\$" -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 straps are the block's supply pins. M7 carries signals too, so its
# straps are kept to what the M6 to M8 connection needs.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The core's M5 straps cross every SRAM's M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

save_stage 2_5_pdn
