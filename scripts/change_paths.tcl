# ============================================================================
# change_paths.tcl : worst paths through the rewired spare cells
# ============================================================================
# Setup and hold at the corner of the session, in the mode of CHECK_SDC,
# through the output of every spare cell that a change has connected.

set ::clock_tree_built 1

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  set result_file [required_env CHECK_RESULT]
  if {!$clock_tree_present} {
    error "no clock tree: $widest_clock_net drives $widest_clock_sinks clock pins"
  }
  set_propagated_clock [all_clocks]

  # Spares in use drive a net with loads
  set used {}
  foreach pin [get_pins -quiet spare_*/Y] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend used $pin
    }
  }
  if {$used eq {}} {
    error "no spare cell drives a load"
  }

  set out [open $result_file w]
  puts $out "Paths through [llength $used] connected spare outputs at $corner, constraints [file tail $sdc_file]"
  puts $out "layout $layout_source"
  puts $out "parasitics $parasitics_source"
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -through $used -path_delay $delay -group_path_count 200 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path through the spares"
    }
    set ranked [lsort -real -index 0 [lmap path_end $paths {list [get_property $path_end slack] $path_end}]]
    puts $out ""
    puts $out "Worst $check slack through the spares: [format %.1f [lindex $ranked 0 0]] ps ([llength $ranked] endpoints)"
    foreach entry [lrange $ranked 0 9] {
      set path_end [lindex $entry 1]
      set through ""
      foreach point [$path_end points] {
        set name [get_full_name [$point pin]]
        if {[string match spare_*/Y $name]} {
          set through [file dirname $name]
        }
      }
      puts $out [format "  %7.1f  %-28s %s -> %s" [get_property $path_end slack] $through \
                   [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
  }
  close $out
} message]} {
  puts "FAIL change paths $::env(CHECK_CORNER): the report could not be made: $message"
  exit 2
}
puts "PASS change paths $corner: $result_file"
