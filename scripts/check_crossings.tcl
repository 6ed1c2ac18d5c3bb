# ============================================================================
# check_crossings.tcl : worst slack of each clock crossing group
# ============================================================================
# One session per corner, because a generated clock's latency mixes corners
# when several are loaded. The rows go to CHECK_RESULT for the report table.

set groups {
  clk_core    clk_half
  clk_half    clk_core
  clk_core    clk_quarter
  clk_quarter clk_core
  clk_half    clk_quarter
  clk_quarter clk_half
  clk_ring    clk_quarter
  clk_quarter clk_ring
}

# The ring crossing has no hold check, because the clocks have no phase
# relation (set_false_path -hold in the constraints).
set asynchronous {clk_ring}

proc worst_slack_between {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
               -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  set result_file [required_env CHECK_RESULT]

  if {$clock_tree_present} {
    set_propagated_clock [all_clocks]
    set clock_source "propagated"
  } else {
    set clock_source "ideal (no clock tree: $widest_clock_net drives $widest_clock_sinks clock pins)"
  }

  set rows {}
  set misses {}
  foreach {from to} $groups {
    set setup [worst_slack_between $from $to max]
    set hold  [worst_slack_between $from $to min]
    if {$setup eq ""} {
      lappend misses "$from -> $to has no timed setup path"
      set setup none
    } elseif {$setup < 0} {
      lappend misses "$from -> $to setup slack $setup ps"
    }
    if {$from in $asynchronous || $to in $asynchronous} {
      if {$hold ne ""} {
        lappend misses "$from -> $to has a hold check, where the constraints have none"
      }
      set hold "not timed"
    } elseif {$hold eq ""} {
      lappend misses "$from -> $to has no timed hold path"
      set hold none
    } elseif {$hold < 0} {
      lappend misses "$from -> $to hold slack $hold ps"
    }
    lappend rows [list $from $to $setup $hold]
    puts [format "  %-12s -> %-12s setup %10s   hold %10s" $from $to $setup $hold]
  }

  set out [open $result_file w]
  puts $out "corner $corner"
  puts $out "layout $layout_source"
  puts $out "parasitics $parasitics_source"
  puts $out "clocks $clock_source"
  foreach row $rows {
    puts $out "group [join $row]"
  }
  close $out
} message]} {
  puts "FAIL crossings $::env(CHECK_CORNER): the check could not run: $message"
  exit 2
}

puts "corner $corner, $layout_source, parasitics $parasitics_source, clocks $clock_source"
foreach miss $misses {
  puts "MISS  $miss"
}
if {[llength $misses] > 0} {
  puts "FAIL crossings $corner: [llength $misses] misses"
  exit 1
}
puts "PASS crossings $corner"
