# ============================================================================
# synth.tcl : gatesyn synthesis of cse at the SS corner
# ============================================================================
# gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR THREADS SDC

lassign $argv design_file out_dir threads sdc_file
file mkdir $out_dir

# ============================================================================
# Sources
# ============================================================================
set handle [open $design_file]
set design [read $handle]
close $handle

regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources $name
}

# ============================================================================
# Libraries
# ============================================================================
# Flip-flops come from the LVT sequential library alone. Logic may take any
# of the three thresholds, LVT first. The SRAM views are read last because
# the first library sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# Flip-flops must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and the
# falling-edge and set/reset types are barred. Scan cells and clock gates
# enter only where the RTL or the scan step places them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN*
  DHL* DLL*
  SDF* ICG*
  FAx1_*
}

# The full adder cell's weak, slow outputs stood on nearly every failing
# core path after placement (4,216 of them), so adders are built from
# simple gates: clk_core went from -39.6 to -1.5 ps for 6.7% more cells.

# ============================================================================
# Settings
# ============================================================================
set_thread_count $threads

# Registers keep their names, polarity and count, for the register check of
# sign-off and for equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules while they are built, so every cell of the flat
# netlist carries its unit's instance path.
set_keep_hierarchy {
  cse_ingress cse_sample_buffer cse_correlator cse_peak
  cse_estimator cse_transform cse_sss cse_pbch
  cse_measure cse_scheduler cse_regs cse_ring_node
  cse_report_port cse_llr_port
}

read_rtl -top $top $sources

# ============================================================================
# Constraints
# ============================================================================
read_sdc -read_dir /opt/signoff $sdc_file

# Root gates, phase counter and reset release stay as written
set_dont_touch [get_cells u_clkgen]

# Scan output gates wait for the chains with one input tied low
set_dont_touch [get_cells u_scan_ports]

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================
write_netlist -flat -paths $out_dir/cse.v
write_register_record -flat $out_dir/registers.tsv

report_results             > $out_dir/results.txt
report_cell_usage          > $out_dir/cells_by_unit.txt
report_cell_usage -flat    > $out_dir/cells.txt
report_design_area         > $out_dir/area.txt
report_estimate            > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/timing_ss.txt
foreach clock {clk_core clk_half clk_quarter clk_ring} {
  report_checks -to [all_registers -clock $clock -data_pins] -digits 1 \
    > $out_dir/timing_ss_$clock.txt
}
report_check_types         > $out_dir/electrical.txt
report_self_check          > $out_dir/self_check.txt

# Cells by unit
array set count {}
set units {}
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach kind {cells registers srams slvt} {
      set count($unit,$kind) 0
    }
  }
  set type [get_property $cell ref_name]
  incr count($unit,cells)
  foreach {kind pattern} {registers DFF* srams fakeram* slvt *_SL} {
    if {[string match $pattern $type]} {
      incr count($unit,$kind)
    }
  }
}

set handle [open $out_dir/unit_cells.txt w]
puts $handle [format "%-18s %8s %10s %6s %6s" unit cells registers srams slvt]
foreach kind {cells registers srams slvt} {
  set total($kind) 0
}
foreach unit [lsort $units] {
  puts $handle [format "%-18s %8d %10d %6d %6d" $unit $count($unit,cells) \
    $count($unit,registers) $count($unit,srams) $count($unit,slvt)]
  foreach kind {cells registers srams slvt} {
    incr total($kind) $count($unit,$kind)
  }
}
puts $handle [format "%-18s %8d %10d %6d %6d" total $total(cells) \
  $total(registers) $total(srams) $total(slvt)]
puts $handle [format "SLVT share %.1f%%" [expr {100.0 * $total(slvt) / max(1, $total(cells))}]]
close $handle
