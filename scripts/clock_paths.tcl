# ============================================================================
# clock_paths.tcl : clock path of the latest sink of each clock, arc by arc
# ============================================================================
# Reports, for clk_core, clk_half and clk_quarter, the register or SRAM clock
# pin that the rising edge reaches last in the late analysis, and the path
# that launches from it with its clock path expanded pin by pin (slew,
# capacitance, incremental delay and arrival). The same script runs in the
# layout tool's timer and in the open timer, so that the two reports can be
# compared line by line. It judges nothing.

set clocks {clk_core clk_half clk_quarter}

if {[catch {
  source [file join [file dirname [info script]] load_layout.tcl]
  set result_file [required_env CHECK_RESULT]
  set_propagated_clock [all_clocks]

  set out [open $result_file w]
  puts $out "corner $corner"
  puts $out "layout $layout_source"
  puts $out "parasitics $parasitics_source"
  foreach clock_name $clocks {
    set latest ""
    set last_pin ""
    foreach pin [dict get $sink_domains $clock_name] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "[get_full_name $pin] has no arrival of $clock_name ($arrival)"
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set last_pin $pin
      }
    }
    puts $out [format "latest %s %.2f %s" $clock_name $latest [get_full_name $last_pin]]
    puts [format "  %-12s latest %8.2f  %s" $clock_name $latest [get_full_name $last_pin]]
    close $out
    report_checks -path_delay max -from $last_pin -format full_clock_expanded \
      -fields {slew capacitance input_pins fanout} -digits 2 >> $result_file
    set out [open $result_file a]
  }
  close $out
} message]} {
  puts "FAIL clock paths $::env(CHECK_CORNER): the report could not be made: $message"
  exit 2
}
puts "PASS clock paths $corner: $result_file"
