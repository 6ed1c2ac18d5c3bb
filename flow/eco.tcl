# ============================================================================
# eco.tcl : scripted change on the routed database
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

set eco_file $::env(ECO_FILE)
set eco_dir  $::env(ECO_DIR)
set eco_name [file rootname [file tail $eco_file]]
file mkdir $eco_dir/reports
file delete -force $eco_dir/reports/7_eco_drc.rpt

# The final database, or the layout of an earlier change
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]
load_corner_stage $eco_start
puts "Start database $eco_start"
set ::clock_tree_built 1
read_mode_constraints

# The repairs read the parasitics of sign-off's extraction.
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------
# One command a line, words split at blanks, '#' to the end of a line is a
# comment. Names are those of the database (instance, pin, net, cell):
#
#   resize     INST CELL            another size or threshold of the same cell
#   buffer     CELL NET             buffer after the net's driver
#   buffer     CELL NET PIN ...     buffer before the given load pins (INST/PIN)
#   swap       INST PIN PIN         swap the nets of two like input pins
#   disconnect INST PIN             take a pin off its net
#   connect    INST PIN NET         put an open pin on a net, made if it is new
#   repair     setup|hold           timing repair on the extracted parasitics
set arity [dict create resize {3 3} buffer {3 1000} swap {4 4} disconnect {3 3} connect {4 4} repair {2 2}]
set commands {}
set handle [open $eco_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {$words eq {}} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists $arity $verb]} {
    error "eco: $eco_file:$line_number: unknown command $verb"
  }
  lassign [dict get $arity $verb] least most
  if {[llength $words] < $least || [llength $words] > $most} {
    error "eco: $eco_file:$line_number: $verb takes [expr {$least - 1}] to [expr {$most - 1}] words"
  }
  if {$verb eq "repair" && [lindex $words 1] ni {setup hold}} {
    error "eco: $eco_file:$line_number: repair setup or repair hold"
  }
  lappend commands [list $line_number {*}$words]
}
close $handle
puts "Change file $eco_file: [llength $commands] commands"

# ----------------------------------------------------------------------------
# Lookups and pin checks
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Spares and their tie nets are dont_touch; the mark is lifted for one
# connection and set again after it.
proc with_touch {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Truth table of a Liberty function over the given pins
proc truth_table {function pins} {
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  set rows {}
  for {set code 0} {$code < (1 << [llength $pins])} {incr code} {
    set bound $expression
    set index 0
    foreach pin $pins {
      set bound [regsub -all "\\m$pin\\M" $bound [expr {($code >> $index) & 1}]]
      incr index
    }
    lappend rows [expr "($bound) ? 1 : 0"]
  }
  return $rows
}

# Output functions of a cell, by pin
proc output_functions {master} {
  set functions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set pin [lindex [get_lib_pins [$master getName]/[$mterm getName]] 0]
      lappend functions [$mterm getName] [get_property $pin function]
    }
  }
  return $functions
}

# Two input pins are alike when exchanging them leaves every output's
# function as it was.
proc like_pins {master first second} {
  set inputs {}
  set functions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [lindex [get_lib_pins [$master getName]/[$mterm getName]] 0]
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend functions [get_property $pin function]
    }
  }
  if {$first ni $inputs || $second ni $inputs || $first eq $second || $functions eq {}} {
    return 0
  }
  set swapped [lmap pin $inputs {expr {$pin eq $first ? $second : ($pin eq $second ? $first : $pin)}}]
  foreach function $functions {
    if {$function eq "" || [truth_table $function $inputs] ne [truth_table $function $swapped]} {
      return 0
    }
  }
  return 1
}

# The buffer command may add a number to the names that it is given. The
# new buffer and its output net take the given names exactly, so that a
# later line of the change file can name them.
proc name_new_buffer {buffer_name net_name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${buffer_name}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] new instances are named like $buffer_name"
  }
  set inst [lindex $found 0]
  if {[$inst getName] ne $buffer_name && ![$inst rename $buffer_name]} {
    error "eco: [$inst getName] cannot be named $buffer_name"
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  set net [$output getNet]
  if {[$net getName] ne $net_name && ![$net rename $net_name]} {
    error "eco: [$net getName] cannot be named $net_name"
  }
  puts "  new buffer $buffer_name ([[$inst getMaster] getName]) drives $net_name"
}

# Placed cells are locked while a repair runs and while the legalizer
# places new and resized cells, so that no other cell moves.
proc lock_placed {{except {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $except} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
report_corner_summary "extraction, before the change"

proc worst_slacks {} {
  global scene_modes
  set worst_setup ""
  set worst_hold  ""
  dict for {scene mode} $scene_modes {
    set_mode $mode
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  set_mode func
  return [list $worst_setup $worst_hold]
}
lassign [worst_slacks] setup_before hold_before

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------
set physical_cells {}
foreach flavor $threshold_flavors {
  lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set fill_cells $physical_cells
lappend physical_cells $tap_master

set before [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $fill_cells} {
    dict set before [$inst getName] [list $master_name {*}[$inst getLocation]]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# The incremental global route starts with the first edit. Fillers are
# taken out only before cells are added or sized, so that a change of
# connections alone leaves every cell, fill included, where it was.
set editing 0
set fillers_removed 0

proc begin_edit {places_cells} {
  global editing fillers_removed
  if {$places_cells && !$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  if {!$editing} {
    global_route -start_incremental -allow_congestion
    set editing 1
  }
}

# A repair runs only where the extracted timing misses. The hold margin is
# just under zero so that the repair leaves the paths that meet hold as
# they are. At zero it also padded the narrow ones (406 buffers for two
# planted misses), since the parasitics are those that sign-off reads.
set eco_hold_margin_ps -0.1

set touched_nets {}
set buffer_index 0
set repairs {}
foreach command $commands {
  set arguments [lassign $command line_number verb]
  puts "Line $line_number: $verb $arguments"
  switch $verb {
    resize {
      lassign $arguments name cell
      set inst [find_inst $name]
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "eco: line $line_number: no cell $cell"
      }
      if {[output_functions $master] ne [output_functions [$inst getMaster]]} {
        error "eco: line $line_number: $cell has another function than [[$inst getMaster] getName]"
      }
      begin_edit 1
      if {![$inst swapMaster $master]} {
        error "eco: line $line_number: $cell does not have the pins of [[$inst getMaster] getName]"
      }
    }
    buffer {
      set arguments [lassign $arguments cell net_name]
      set net [find_net $net_name]
      incr buffer_index
      begin_edit 1
      set names [list -buffer_name ${eco_name}_buffer_$buffer_index -net_name ${eco_name}_net_$buffer_index]
      if {$arguments eq {}} {
        insert_buffer -buffer_cell $cell -net $net_name {*}$names
      } else {
        foreach pin $arguments {
          set load [find_iterm [find_inst [file dirname $pin]] [file tail $pin]]
          if {[$load getNet] ne $net} {
            error "eco: line $line_number: $pin is not on $net_name"
          }
        }
        insert_buffer -buffer_cell $cell -load_pins $arguments {*}$names
      }
      name_new_buffer ${eco_name}_buffer_$buffer_index ${eco_name}_net_$buffer_index
      lappend touched_nets $net
    }
    swap {
      lassign $arguments name first second
      set inst [find_inst $name]
      if {![like_pins [$inst getMaster] $first $second]} {
        error "eco: line $line_number: $first and $second of [[$inst getMaster] getName] are not alike"
      }
      set first_term  [find_iterm $inst $first]
      set second_term [find_iterm $inst $second]
      set first_net   [$first_term getNet]
      set second_net  [$second_term getNet]
      begin_edit 0
      with_touch [list $inst $first_net $second_net] {
        $first_term disconnect
        $second_term disconnect
        $first_term connect $second_net
        $second_term connect $first_net
      }
      lappend touched_nets $first_net $second_net
    }
    disconnect {
      lassign $arguments name pin
      set inst [find_inst $name]
      set iterm [find_iterm $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: line $line_number: $name/$pin is open already"
      }
      begin_edit 0
      with_touch [list $inst $net] {
        $iterm disconnect
      }
      lappend touched_nets $net
    }
    connect {
      lassign $arguments name pin net_name
      set inst [find_inst $name]
      set iterm [find_iterm $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: line $line_number: $name/$pin is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      begin_edit 0
      with_touch [list $inst $net] {
        $iterm connect $net
      }
      lappend touched_nets $net
    }
    repair {
      set kind [lindex $arguments 0]
      lassign [worst_slacks] setup_now hold_now
      puts [format "  before the %s repair: worst setup %.1f ps, worst hold %.1f ps" $kind $setup_now $hold_now]
      report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 3 -digits 1 \
        > $eco_dir/reports/7_eco_${kind}_before_repair.txt
      set now [expr {$kind eq "setup" ? $setup_now : $hold_now}]
      if {$now >= 0} {
        puts [format "  %s is met (%.1f ps), so nothing is repaired" $kind $now]
        lappend repairs "$kind met"
        continue
      }
      lappend repairs "$kind repaired"
      begin_edit 1
      set locked [lock_placed]
      if {$kind eq "setup"} {
        repair_timing -setup
      } else {
        repair_timing -hold -hold_margin $eco_hold_margin_ps
      }
      unlock $locked
    }
  }
}

# ----------------------------------------------------------------------------
# Cells that changed
# ----------------------------------------------------------------------------
set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $fill_cells} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne $master_name} {
    lappend resized $inst
  }
}
set removed {}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# ----------------------------------------------------------------------------
# Placement of new and sized cells
# ----------------------------------------------------------------------------
if {$added ne {} || $resized ne {}} {
  set locked [lock_placed [concat $added $resized]]
  detailed_placement
  unlock $locked
  check_placement -verbose
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend moved $inst
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
set route_violations 0
if {$editing} {
  global_route -end_incremental -allow_congestion
}
if {$rerouted ne {}} {
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/reports/7_eco_drc.rpt
  if {[file exists $eco_dir/reports/7_eco_drc.rpt]} {
    set drc [open $eco_dir/reports/7_eco_drc.rpt]
    set route_violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
} else {
  puts "No net was touched, so nothing is routed again"
}

if {$fillers_removed} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, as in the final stage.
write_db  $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog -remove_cells $physical_cells $eco_dir/7_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/7_eco.spef
read_spef $eco_dir/7_eco.spef

report_corner_summary "extraction, after the change"
lassign [worst_slacks] setup_after hold_after
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $eco_dir/reports/7_eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $eco_dir/reports/7_eco_hold_paths.txt

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
proc place_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "%9.3f %8.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set out [open $eco_dir/reports/7_eco_changes.txt w]
puts $out "Change file $eco_file"
foreach inst $added {
  puts $out [format "added    %-48s %-24s %s" [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
}
foreach inst $resized {
  puts $out [format "resized  %-48s %-24s from %s" [$inst getName] [[$inst getMaster] getName] \
               [lindex [dict get $before [$inst getName]] 0]]
}
foreach name $removed {
  puts $out [format "removed  %-48s %s" $name [lindex [dict get $before $name] 0]]
}
foreach inst $moved {
  puts $out [format "moved    %-48s %-24s %s" [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
}
foreach net $rerouted {
  puts $out [format "rerouted %s" [$net getName]]
}
close $out

puts "ECO $eco_name"
puts [format "  %-22s %s" "change file" $eco_file]
puts [format "  %-22s %s" "repairs" [expr {$repairs eq {} ? "none" : [join $repairs {, }]}]]
puts [format "  %-22s %6d" "cells added" [llength $added]]
puts [format "  %-22s %6d" "cells resized" [llength $resized]]
puts [format "  %-22s %6d" "cells removed" [llength $removed]]
puts [format "  %-22s %6d" "cells moved" [llength $moved]]
puts [format "  %-22s %6d" "nets rerouted" [llength $rerouted]]
puts [format "  %-22s %6d" "route violations" $route_violations]
puts [format "  %-22s %9.1f ps before, %9.1f ps after" "worst setup slack" $setup_before $setup_after]
puts [format "  %-22s %9.1f ps before, %9.1f ps after" "worst hold slack" $hold_before $hold_after]
if {$added eq {} && $resized eq {} && $removed eq {} && $rerouted eq {}} {
  puts "  no change was made, so the layout is that of the final database"
}
