# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set chain_count 16
set ring_chain  15

# ----------------------------------------------------------------------------
# Cell kinds by their pins
# ----------------------------------------------------------------------------
proc has_pin {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

proc is_gate {inst} {
  return [has_pin $inst GCLK]
}

proc is_register {inst} {
  return [expr {[has_pin $inst CLK] && ![is_gate $inst]}]
}

proc is_scan_flop {inst} {
  return [expr {[has_pin $inst SI] && [has_pin $inst SE] && [has_pin $inst QN]}]
}

proc is_synchronizer {inst} {
  global scan_keep_pattern
  foreach pattern $scan_keep_pattern {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_terms {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# Each clock net is traced back to the ports that can reach it. Every result
# is a list of {port root_gate} pairs, where root_gate is the clock gate
# nearest the port, or empty where none is passed. A clock gate is followed
# through its clock input alone, so that its enable logic is not taken for
# a clock source.
proc clock_sources {net} {
  global sources_of
  set key [$net getName]
  if {[info exists sources_of($key)]} {
    return $sources_of($key)
  }
  set sources_of($key) {}

  set found {}
  foreach port [$net getBTerms] {
    lappend found [list [$port getName] ""]
  }
  foreach driver [output_terms $net] {
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      foreach pair [clock_sources [[$inst findITerm CLK] getNet]] {
        lassign $pair port gate
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        lappend found [list $port $gate]
      }
    } elseif {[is_register $inst]} {
      lappend found [list "register [$inst getName]" ""]
    } else {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          lappend found {*}[clock_sources $input]
        }
      }
    }
  }
  set sources_of($key) [lsort -unique $found]
  return $sources_of($key)
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock tree
# ----------------------------------------------------------------------------
set core_flops {}
set ring_flops {}
set skipped    {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $inst]} {
    if {[is_scan_flop $inst]} {
      error "scan_stitch: synchronizer flop $name is a scan flop"
    }
    lappend skipped $name
    continue
  }
  if {![is_scan_flop $inst]} {
    error "scan_stitch: register $name ([[$inst getMaster] getName]) has no scan input"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: $name has no clock"
  }
  set ports {}
  set gates {}
  foreach pair [clock_sources $clock_net] {
    lassign $pair port gate
    lappend ports $port
    lappend gates $gate
  }
  set from_ring [expr {"clk_ring" in $ports}]
  set from_core [expr {"clk_core" in $ports}]
  if {$from_ring == $from_core || [lsearch -glob $ports "register *"] >= 0} {
    error "scan_stitch: clock of $name comes from [join [lsort -unique $ports] {, }]"
  }

  # The root gate names the core tree (core, half or quarter) in the report.
  set root [lindex [lsort -unique $gates] end]
  if {$from_ring} {
    set root ring
  } elseif {$root eq ""} {
    set root multiplexer
  } else {
    set root [lindex [split $root .] end-1]
  }
  set root_of($inst) $root

  if {$from_ring} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

puts "Scan flip-flops by clock tree"
puts [format "  %-28s %8d" "core, half and quarter" [llength $core_flops]]
puts [format "  %-28s %8d" "ring" [llength $ring_flops]]
puts [format "  %-28s %8d" "synchronizer flops skipped" [llength $skipped]]
if {[llength $core_flops] < $chain_count - 1 || [llength $ring_flops] == 0} {
  error "scan_stitch: too few scan flops to fill the chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The flops are taken column by column from west to east, up one column and
# down the next. A column of width w over an area A holding n flops costs
# about n w / 3 of sideways wire and A / w of wire along the columns, so the
# width sqrt(3 A / n) gives the shortest chain.
proc serpentine {flops} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach flop $flops {
    lassign [center $flop] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set area  [expr {max(double($x1 - $x0) * ($y1 - $y0), 1.0)}]
  set width [expr {max(sqrt(3.0 * $area / [llength $flops]), 1.0)}]

  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {int(($x - $x0) / $width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Chains 0 to 14 take equal runs of the core order, west to east.
set core_order [serpentine $core_flops]
set core_chains [expr {$chain_count - 1}]
set base  [expr {[llength $core_order] / $core_chains}]
set extra [expr {[llength $core_order] % $core_chains}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members($chain) [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}
set members($ring_chain) [serpentine $ring_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The netlist ties scan_out low, through the output gates and port buffers.
# The tied input is moved to the chain's last QN, and the tie cell goes once
# it drives nothing.
proc untie_output {index chain_end} {
  set block [ord::get_db_block]
  set net   [port_net "scan_out\[$index\]"]
  set input ""
  while 1 {
    set drivers [output_terms $net]
    if {[llength $drivers] != 1} {
      error "scan_stitch: scan_out\[$index\] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      break
    }
    # The output gate passes the chain in test mode only; its B input is
    # the tied one.
    if {[string match AND2* [[$inst getMaster] getName]]} {
      set input [$inst findITerm B]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
    } else {
      error "scan_stitch: scan_out\[$index\] is driven by [$inst getName], not tied low"
    }
    set net [$input getNet]
  }

  if {$input eq ""} {
    [$block findBTerm "scan_out\[$index\]"] disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $chain_end
  } else {
    $input disconnect
    $input connect $chain_end
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# A long scan wire would load the functional net of the flop that it leaves
# and slow that flop's paths, so every hop over long_step_um, and the wire
# to scan_out, is driven by a buffer beside the flop.
set long_step_um 10.0
set step_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$step_master eq "NULL"} {
  error "scan_stitch: no buffer master for long scan wires"
}

proc step_buffer {flop net name} {
  global step_master
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $step_master ${name}_buffer]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $output
  return $output
}

set report {}
set step_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set flops $members($chain)
  set wire 0
  set longest 0
  set buffered 0
  set roots [dict create]
  set last ""
  foreach flop $flops {
    set step 0
    if {$last ne ""} {
      set step [distance [center $last] [center $flop]]
      if {$step > $long_step_um * $dbu} {
        set previous [step_buffer $last $previous scan_chain_${chain}_step_[incr buffered]]
      }
    }
    set wire    [expr {$wire + $step}]
    set longest [expr {max($longest, $step)}]

    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan_stitch: [$flop getName] has no QN net"
    }
    dict incr roots $root_of($flop)
    set last $flop
  }
  untie_output $chain [step_buffer $last $previous scan_chain_${chain}_end]
  incr step_buffers [expr {$buffered + 1}]
  set domain [expr {$chain == $ring_chain ? "ring" : "core"}]
  lappend report [list $chain $domain [llength $flops] $wire $longest $buffered $roots \
                    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

global_connect

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Placement has already buffered scan_en. Every SE and clock-gate test
# input must still see it through buffers and pairs of inverters.
set reached [dict create]
set levels 0
set widest 0
set tree_cells 0
set frontier [list [list [port_net scan_en] 0]]
while {$frontier ne {}} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SE"} {
        dict set reached [$inst getName] $inverted
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        incr tree_cells
        set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
        lappend next [list [[$inst findITerm Y] getNet] $flip]
      } else {
        error "scan_stitch: scan_en reaches $pin of [$inst getName]"
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set frontier $next
  if {$next ne {}} {
    incr levels
  }
}
set enable_pins 0
foreach inst [$block getInsts] {
  if {[has_pin $inst SE]} {
    incr enable_pins
    set name [$inst getName]
    if {![dict exists $reached $name] || [dict get $reached $name]} {
      error "scan_stitch: SE of $name does not follow scan_en"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $flow_dir/reports
set out [open $flow_dir/reports/scan_stitch.txt w]
foreach channel [list stdout $out] {
  puts $channel "Scan chains, stitched by location after global placement"
  puts $channel [format "  %5s %-6s %6s %10s %9s %8s  %-48s %s" chain domain flops "wire um" "step um" buffers "clock roots" "first and last flop"]
  foreach row $report {
    lassign $row chain domain length wire longest buffered roots first last
    set root_text {}
    dict for {root count} $roots {
      lappend root_text "$root $count"
    }
    puts $channel [format "  %5d %-6s %6d %10.1f %9.1f %8d  %-48s %s" $chain $domain $length \
                     [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] $buffered \
                     [join $root_text {, }] $first]
    puts $channel [format "  %5s %-6s %6s %10s %9s %8s  %-48s %s" "" "" "" "" "" "" "" $last]
  }
  puts $channel [format "  scan enable: %d SE pins of flops and clock gates through %d buffers and inverters, %d levels, fanout %d at most" \
                   $enable_pins $tree_cells $levels $widest]
  puts $channel "  Wire is the Manhattan length from flop to flop, between cell centres, and step the longest hop."
  puts $channel "  Buffers drive the hops over $long_step_um um, and one more drives each chain end ($step_buffers in all)."
  puts $channel [format "  non-scan synchronizer flops: %d" [llength $skipped]]
}
close $out

save_stage 3_1b_scan_stitch
