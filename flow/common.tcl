# ============================================================================
# common.tcl : reading the design and saving stages
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)

proc read_libraries {} {
  global cell_libs macro_libs dont_use_cells
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
}

proc load_stage {name} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$name.odb
}

proc read_constraints {mode} {
  global platform_dir m8_resistance m9_resistance
  foreach sdc $::env(SDC_[string toupper $mode]) {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
}

proc unit_of {name} {
  return [lindex [split $name "./"] 0]
}

proc is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}

# Unit of each cell and SRAM, as a list of instance and unit. Registers and
# most logic carry their unit in the name. Logic that synthesis or repair
# named anew takes the unit that most of its neighbours have, through nets
# of modest fanout, so that clock, reset and enable nets do not pull it away.
proc cell_units {block} {
  global regions
  set units {}
  dict for {region rule} $regions {
    lappend units {*}[dict get $rule units]
  }

  set pending {}
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit in $units} {
      set unit_by_inst($inst) $unit
    } elseif {![is_macro $inst] && ![$inst isFixed]} {
      lappend pending $inst
    }
  }
  set named_count [array size unit_by_inst]

  for {set pass 0} {$pass < 8 && $pending ne {}} {incr pass} {
    set still {}
    set found {}
    foreach inst $pending {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set terms [$net getITerms]
        if {[llength $terms] > 32} {
          continue
        }
        foreach other $terms {
          set neighbour [$other getInst]
          if {[info exists unit_by_inst($neighbour)]} {
            dict incr votes $unit_by_inst($neighbour)
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
        continue
      }
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    foreach {inst unit} $found {
      set unit_by_inst($inst) $unit
    }
    set pending $still
  }
  puts [format "Units: %d cells by name, %d by their nets, %d left without a unit" \
    $named_count [expr {[array size unit_by_inst] - $named_count}] [llength $pending]]
  return [array get unit_by_inst]
}

# Worst and total negative setup slack of each clock, in ps
proc report_timing_summary {stage} {
  puts "Setup slack after $stage (ps)"
  puts [format "  %-12s %10s %12s %10s" clock WNS TNS failing]
  foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group $name -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst "none"
    } else {
      set worst [format "%.1f" $worst]
    }
    puts [format "  %-12s %10s %12.1f %10d" $name $worst $total $failing]
  }
  puts [format "  %-12s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
}

# The SRAM channels are hard placement blockages until the hold buffers are
# placed; the flow makes no other blockage. Call before hold repair.
proc open_sram_channels {} {
  set block [ord::get_db_block]
  set opened 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  puts "SRAM channels opened: $opened blockages removed"
  return $opened
}
