# ============================================================================
# corners.tcl : slow and fast views for the stages after placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

# Setup is closed at SS and hold at both SS and FF, so the stages from the
# clock tree on time both corners in one session.
set corner_tags {slow SS fast FF}

# The FF view of these RVT cells groups its arcs unlike the SS view, so the
# fast corner would lose their arcs. Their LVT twins have the same footprint
# and consistent views.
set inconsistent_cells {
  XNOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_L
  XNOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_L
  XOR2x1_ASAP7_75t_R  XOR2x1_ASAP7_75t_L
  XOR2x2_ASAP7_75t_R  XOR2x2_ASAP7_75t_L
}

proc read_corner_libraries {} {
  global corner_tags library_dir macro_libs dont_use_cells inconsistent_cells corner_liberty
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    set corner_liberty($corner) $macro_libs
    foreach vt {LVT RVT SLVT} {
      foreach name [list \
          asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
          asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $library_dir/$name
        lappend corner_liberty($corner) $library_dir/$name
      }
    }
    # The SRAMs have a typical view only, read once for each corner.
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use [concat $dont_use_cells [dict keys $inconsistent_cells]]
}

proc load_corner_stage {name} {
  global flow_dir inconsistent_cells
  read_corner_libraries
  read_db $flow_dir/$name.odb

  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $inconsistent_cells $master_name]} {
      $inst swapMaster [$db findMaster [dict get $inconsistent_cells $master_name]]
      incr swapped
    }
  }
  puts "Cells moved to their LVT twin for consistent corners: $swapped"
}

# Functional constraints at both corners, and shift constraints in scenes of
# their own, so that repairs also see the scan shift paths. Shift mode times
# all three root gates on clk_scan, and with them the ring paths that
# functional mode leaves without a hold check.
set scene_modes {slow func fast func shift_slow shift shift_fast shift}

proc read_mode_constraints {} {
  global corner_liberty platform_dir m8_resistance m9_resistance
  read_sdc -mode func $::env(SDC_FUNC)
  if {[lsearch -exact [lmap scene [get_scenes] {$scene name}] shift_slow] < 0} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $corner_liberty(slow)
    define_scene shift_fast -mode shift -liberty $corner_liberty(fast)
  }
  read_sdc -mode shift $::env(SDC_SHIFT)
  set_mode func
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Worst setup and hold slack of each clock at each corner, in ps
proc report_corner_summary {stage} {
  global scene_modes
  puts "Slack after $stage (ps)"
  puts [format "  %-10s %-12s %10s %12s %8s %10s %12s %8s" \
          scene clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  dict for {scene mode} $scene_modes {
    set_mode $mode
    foreach clock [get_clocks *] {
      set name [get_property $clock full_name]
      set line [list $scene $name]
      foreach delay {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_group $name -path_delay $delay -scenes $scene \
                            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq ""} {
          lappend line none 0.0 0
        } else {
          lappend line [format "%.1f" $worst] [format "%.1f" $total] $failing
        }
      }
      puts [format "  %-10s %-12s %10s %12s %8s %10s %12s %8s" {*}$line]
    }
  }
  set_mode func
}
