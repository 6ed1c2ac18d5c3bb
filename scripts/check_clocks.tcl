# ============================================================================
# check_clocks.tcl : insertion delay and skew of each clock domain
# ============================================================================
# Arrivals are those of the rising edge in the late analysis, with the
# constraints' derates, at every register and SRAM clock pin of a domain.
# Skew is the spread of these arrivals within the domain.

# Limits in ps; clk_ring has a skew limit only
set insertion_limit {clk_core 350 clk_half 420 clk_quarter 420 clk_ring none}
set skew_limit      80

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  set result_file [required_env CHECK_RESULT]

  set misses {}
  # Before the tree the arrivals are printed, but only the missing tree is
  # judged.
  if {!$clock_tree_present} {
    lappend misses "no clock tree: $widest_clock_net drives $widest_clock_sinks clock pins\
                    (a leaf drives $tree_leaf_limit at most), so the arrivals are not those of a tree"
  }
  set_propagated_clock [all_clocks]

  set out [open $result_file w]
  puts $out "corner $corner"
  puts $out "layout $layout_source"
  puts $out "parasitics $parasitics_source"
  puts [format "  %-12s %7s %10s %10s %10s" domain pins earliest insertion skew]
  dict for {clock_name limit} $insertion_limit {
    set earliest ""
    set latest ""
    set first_pin ""
    set last_pin ""
    set pins [dict get $sink_domains $clock_name]
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "[get_full_name $pin] has no arrival of $clock_name ($arrival)"
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set first_pin [get_full_name $pin]
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set last_pin [get_full_name $pin]
      }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "  %-12s %7d %10.1f %10.1f %10.1f" $clock_name [llength $pins] \
            $earliest $latest $skew]
    puts $out [format "domain %s pins %d earliest %.2f latest %.2f skew %.2f first %s last %s" \
                 $clock_name [llength $pins] $earliest $latest $skew $first_pin $last_pin]
    puts $out "limits $clock_name insertion $limit skew $skew_limit"
    if {!$clock_tree_present} {
      continue
    }
    if {$limit ne "none" && $latest > $limit} {
      lappend misses [format "%s insertion delay %.1f ps over %d ps (%s)" $clock_name $latest $limit $last_pin]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew %.1f ps over %d ps (%s to %s)" $clock_name $skew $skew_limit \
                        $first_pin $last_pin]
    }
  }
  close $out
} message]} {
  puts "FAIL clocks $::env(CHECK_CORNER): the check could not run: $message"
  exit 2
}

puts "corner $corner, $layout_source, parasitics $parasitics_source"
foreach miss $misses {
  puts "MISS  $miss"
}
if {[llength $misses] > 0} {
  puts "FAIL clocks $corner: [llength $misses] misses"
  exit 1
}
puts "PASS clocks $corner"
