# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 3_2_detail_place
read_mode_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Trunks route on M5 and M6, whose resistance is less than half of the
# platform's clock wire estimate. The tree builder prices wires by the layers
# that they take, and the wire setting serves the repairs' estimates.
set trunk_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_wire_rc -clock -layers {M6 M5}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro branch of their own, clocked
# well ahead of the registers. Their clock pins are taken off the root nets
# here and put back on the register tree of their own domain after it.
set sram_roots {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set sram_roots $inst [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the root nets: [dict size $sram_roots]"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching input meets a buffer of its own at the pin, unless a lone
# buffer already stands there. The clock ports get a clock buffer, which also
# keeps the weak outside driver off the multiplexer inputs. The buffers and
# port nets are kept from later repairs, which would otherwise rebuild logic
# onto the port. The test mode input is constant in every mode.
set port_buffer_cell   BUFx2_ASAP7_75t_L
set clock_port_cell    BUFx4f_ASAP7_75t_SL
set constant_ports     {test_mode}
set port_buffers       {}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $constant_ports
      || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {$loads eq {}} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    $first setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }
  set name [$bterm getName]
  set cell [expr {[string match clk_* $name] ? $clock_port_cell : $port_buffer_cell}]
  set label [string map {[ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
                -buffer_name port_buffer_$label -net_name port_net_$label]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  dict set port_buffers $name [[$buffer findITerm Y] getNet]
  puts "Port buffer on $name ($cell)"
}

# Outputs driven by a gate rather than a register or a buffer (the scan
# output gates) get a buffer beside their pin as well.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set name [$bterm getName]
  set label [string map {[ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] \
                -buffer_name port_buffer_$label -net_name port_net_$label]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "Port buffer on $name ($port_buffer_cell)"
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# Ahead of the tree, the insertion delay is the port buffer, the core root
# multiplexer (two levels of SLVT gates from the RTL) and the root gate. The
# three root gates take the strongest cell of one type, so that every divided
# edge stays a core edge delayed by the same cell. Each drives about 90 um of
# wire to the root buffer of its tree.
set root_gates      {u_clkgen.u_core_gate.u_cell u_clkgen.u_half_gate.u_cell u_clkgen.u_quarter_gate.u_cell}
set root_gate_cell  ICGx5_ASAP7_75t_SL
set db [ord::get_db]
set root_mux [[[[$block findInst [lindex $root_gates 0]] findITerm CLK] getNet] getFirstOutput]
set root_mux [$root_mux getInst]
puts "Core root multiplexer output [$root_mux getName] ([[$root_mux getMaster] getName])"

foreach gate $root_gates {
  [$block findInst $gate] swapMaster [$db findMaster $root_gate_cell]
}

# ----------------------------------------------------------------------------
# Select drivers of the root multiplexers
# ----------------------------------------------------------------------------
# The select pins (B) of the functional and test gates of both multiplexers
# are constant in each mode, but the open timer carries their slew into the
# gate outputs and every clock behind them. Synthesis drives them from an
# INVx1 at over 100 ps, so each select net gets a BUFx6f that takes the slow
# edge and a BUFx12f beside the gates, which brings the pins to about 10 ps.
# Pins are found by instance, and pins on one net share one pair.
set select_gates {
  functional {u_clkgen.u_core_mux.u_functional_gate u_clkgen.u_ring_mux.u_functional_gate}
  test       {u_clkgen.u_core_mux.u_test_gate u_clkgen.u_ring_mux.u_test_gate}
}
set select_pin     B
set select_cells   {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set select_drivers {}

dict for {select gates} $select_gates {
  set pins_by_net [dict create]
  foreach gate $gates {
    set iterm [[$block findInst $gate] findITerm $select_pin]
    dict lappend pins_by_net [[$iterm getNet] getName] $iterm
  }
  set group 0
  dict for {net_name iterms} $pins_by_net {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    set location [list [expr {double($x) / [llength $iterms] / $dbu}] \
                    [expr {double($y) / [llength $iterms] / $dbu}]]
    set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / $select_pin}]
    foreach cell [lreverse $select_cells] stage {2 1} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                    -buffer_name select_${select}_${group}_$stage -net_name select_${select}_${group}_net_$stage]
      set buffer [$block findInst [get_full_name $buffer]]
      lappend select_drivers $buffer
      set loads [list [$buffer getName]/A]
      puts "Select driver [$buffer getName] ($cell) on $net_name"
    }
    incr group
  }
}
foreach buffer $select_drivers {
  $buffer setDoNotTouch 1
}

# The core clock port and its buffer reach the multiplexer alone, so a tree
# there would only add buffer delays.
set_cts_config -skip_nets [list clk_core [[dict get $port_buffers clk_core] getName]]

# ----------------------------------------------------------------------------
# Functional clock gates by column
# ----------------------------------------------------------------------------
# A functional gate whose registers span more than 60 um along the strip, or
# that clocks more than 128 registers, is split into copies. Its registers
# are halved across the longer side of their box until no share spans more
# than 60 um along the strip or holds more than 128 registers, and each copy
# stands at the centre of its share. The ungated tree then carries the clock
# to every column, no gated branch crosses the strip, and no gated branch
# needs more than two levels below its gate, which the tree builder would
# not balance against the shallower ones. Every copy takes the clock, enable
# and test enable nets of the gate, and the sign-off equivalence check proves
# the copies.
set column_dbu   [expr {round(60.0 * $dbu)}]
set gate_sinks   128
set gate_copies  0

# Loads are lists of x, y and the clock pin.
proc share_loads {loads most span} {
  set count [llength $loads]
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
  set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
  set parts [expr {max(int(ceil(double($x_span) / $span)), int(ceil(double($count) / $most)))}]
  if {$parts < 2} {
    return [list $loads]
  }
  set axis [expr {$x_span > $span || $x_span >= $y_span ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [share_loads [lrange $loads 0 [expr {$cut - 1}]] $most $span] \
                 [share_loads [lrange $loads $cut end] $most $span]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [$inst getName] in $root_gates} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set shares [share_loads $loads $gate_sinks $column_dbu]
  if {[llength $shares] < 2} {
    continue
  }

  set column 0
  foreach group $shares {
    if {$column == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_column$column"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_column$column"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr column
  }
}

# The select drivers and the gate copies are legalized together.
detailed_placement
puts "Functional clock gate copies: $gate_copies"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree from the core root multiplexer balances the core, half and quarter
# sinks together, because crossings among them are timed at the core period.
# Routing added up to 20 ps to the tree's skew, so the limit leaves 35 ps of
# the specification's 80 ps for routing and the fast corner. The slew aim
# keeps clock pins under 60 ps at typical. Leaf clusters span 40 um at most,
# because leaf nets are routed on the signal layers, at about twice the
# resistance of the trunk layers.
# Every tree's root buffer, those below the functional gates included, drives
# 15 to 25 fF. A BUFx12f is faster there than a BUFx24, which pays only from
# about 90 fF. With BUFx24 roots the core domain came 27 ps later.
set clock_buffers   {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set root_buffer     BUFx12f_ASAP7_75t_SL
set tree_skew_ps    45
set tree_slew_ps    70
set leaf_sinks      32
set leaf_span_um    40

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size $leaf_sinks \
  -sink_clustering_max_diameter $leaf_span_um \
  {*}[clock_tree_limits $tree_skew_ps $tree_slew_ps]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its pin. The buffer is
# driven from the net of the domain's ungated tree whose arrival, plus the
# buffer and the wire to it, comes nearest that of the registers on the
# closest leaf. Branches behind a functional clock gate are not followed,
# because they would stop the SRAM with its unit.
proc ungated_tree {root_net} {
  set nets {}
  set leaves {}
  set pending [list $root_net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    set register_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set register_pin $iterm
      }
    }
    if {$register_pin ne ""} {
      lappend leaves $net $register_pin
    }
  }
  return [list $nets $leaves]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Delay of the SRAM buffer and of its input wire, for the choice of its net.
# The wire is priced as a leaf wire on the lower layers, and nets farther
# than the reach are not taken, so that no long unbuffered branch is made.
set sram_buffer_cell   BUFx12f_ASAP7_75t_SL
set sram_buffer_ps     25.0
set wire_ps_per_um     0.5
set sram_reach_um      60.0

# A late SRAM pin sets the insertion delay of its domain, while an early one
# only adds to skew, which has room. Lateness therefore costs three times as
# much in the choice.
set late_weight        3.0

estimate_parasitics -placement
puts "SRAM clock buffers"
puts [format "  %-44s %-42s %8s %8s %8s %4s" SRAM "driving net" um target predicted pads]
dict for {inst root_name} $sram_roots {
  set clock_pin [$inst findITerm clk]
  set pin_xy [pin_location $clock_pin]
  lassign [ungated_tree [$block findNet $root_name]] tree_nets leaves
  if {$leaves eq {}} {
    error "no register leaf under $root_name for [$inst getName]"
  }

  set target ""
  foreach {leaf register_pin} $leaves {
    set gap [distance [pin_location [$leaf getFirstOutput]] $pin_xy]
    if {$target eq "" || $gap < $nearest} {
      set nearest $gap
      set target [late_arrival $register_pin]
    }
  }

  set best ""
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set reach_um [expr {double([distance [pin_location $driver] $pin_xy]) / $dbu}]
    if {$reach_um > $sram_reach_um} {
      continue
    }
    set predicted [expr {[late_arrival $driver] + $sram_buffer_ps + $wire_ps_per_um * $reach_um}]
    set cost [expr {$predicted > $target ? $late_weight * ($predicted - $target) : $target - $predicted}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_reach $reach_um
      set best_predicted $predicted
    }
  }

  if {$best eq ""} {
    error "no net of the $root_name tree within $sram_reach_um um of [$inst getName]"
  }
  $clock_pin connect $best
  set name [string map {. _ \\ "" \[ _ \] _} [$inst getName]]
  set location [list [expr {double([lindex $pin_xy 0]) / $dbu}] [expr {double([lindex $pin_xy 1]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $sram_buffer_cell -load_pins [list [$inst getName]/clk] \
                -location $location -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name]

  # Where every net within reach is early by a buffer delay or more, further
  # buffers in series make up the difference.
  set pads 0
  while {$target - $best_predicted >= $sram_buffer_ps} {
    set buffer [insert_buffer -buffer_cell $sram_buffer_cell -load_pins [list [get_full_name $buffer]/A] \
                  -location $location -buffer_name clkbuf_sram_pad_$name -net_name clknet_sram_pad_$name]
    set best_predicted [expr {$best_predicted + $sram_buffer_ps}]
    incr pads
  }
  puts [format "  %-44s %-42s %8.1f %8.1f %8.1f %4d" [$inst getName] [$best getName] $best_reach \
          $target $best_predicted $pads]
}

# The SRAM branches are evened out with the rest of the tree.
estimate_parasitics -placement
balance_clock_tree $tree_skew_ps

# ----------------------------------------------------------------------------
# Core root gate on the multiplexer
# ----------------------------------------------------------------------------
# The tree builder may hang the core root gate behind a buffer of the
# multiplexer net, to balance it with the divided roots. The core domain has
# 70 ps less insertion delay allowed than the divided ones, so such buffers
# are removed. The registers on the multiplexer net stand behind the same
# buffers and move with the core domain. Crossing paths then see that much
# more skew, which the timing repair below takes up.
set core_gate_clock [[$block findInst [lindex $root_gates 0]] findITerm CLK]
set mux_net [[$root_mux findITerm Y] getNet]
set removed {}
while {[$core_gate_clock getNet] ne $mux_net} {
  set driver [[[$core_gate_clock getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "core root gate clock is driven by [$driver getName], not by a buffer of the multiplexer net"
  }
  if {[$driver getName] in $removed} {
    error "buffer [$driver getName] ahead of the core root gate could not be removed"
  }
  lappend removed [$driver getName]
  remove_buffers [get_cells [$driver getName]]
  set mux_net [[$root_mux findITerm Y] getNet]
}
puts "Buffers removed ahead of the core root gate: [expr {$removed eq {} ? "none" : $removed}]"

# The multiplexer output (a NAND2x2) drives the core and half root gates and
# the first buffer of a delay chain, which the tree builder puts ahead of the
# quarter root gate and the clock generator's own registers. Every cell of
# the clock buffer list has a 2.3 fF input, which slows the multiplexer edge
# into all three root gates, so buffers on that net take a BUFx8 (0.85 fF).
# Every domain then comes about 4 ps earlier.
set mux_load_buffer BUFx8_ASAP7_75t_SL
foreach iterm [[[$root_mux findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    puts "Multiplexer load [$inst getName] ([[$inst getMaster] getName]) resized to $mux_load_buffer"
    $inst swapMaster [$db findMaster $mux_load_buffer]
  }
}

global_connect

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Scan enable and test mode are constant in functional mode, so the repairs
# of placement left their nets as they were. Their loads are buffered here.
repair_design -case_ports

report_clock_latency -digits 1
report_clock_skew -digits 1
report_corner_summary "clock tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup and hold are repaired in both modes at both corners. Extraction took
# up to 5 ps more hold slack from scan input paths in shift mode than the
# estimates showed, so hold is repaired with a margin of 10 ps. The SRAM
# inputs need about 50 ps of hold from their own views, which the repair
# meets without a margin of its own.
set hold_margin_ps 10

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corner_summary "timing repair"

save_stage 4_1_cts
