# ============================================================================
# load_layout.tcl : kit views, layout and func constraints for one corner
# ============================================================================
# Sourced by the timing checks, with its inputs in CHECK_LAYOUT (a DEF, or a
# netlist before placement), CHECK_CORNER, CHECK_SDC and CHECK_SPEF.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path what} {
  if {![file isfile $path]} {
    error "$what $path is missing"
  }
  return $path
}

set layout_file [required_file [required_env CHECK_LAYOUT] layout]
set corner      [required_env CHECK_CORNER]
set sdc_file    [required_file [required_env CHECK_SDC] constraints]
set spef_file   ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef_file [required_file $::env(CHECK_SPEF) parasitics]
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set platform_dir [required_env FLOW_HOME]/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64}

read_lef [required_file $platform_dir/lef/asap7_tech_1x_201209.lef "technology LEF"]
foreach flavor {L R SL} {
  read_lef [required_file $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef "cell LEF"]
}
foreach master $macro_masters {
  read_lef [required_file $platform_dir/lef/$master.lef "SRAM LEF"]
}

# Cell libraries come first, because the first Liberty read sets the units
# (ps and fF) in which the constraints are written.
foreach vt {LVT RVT SLVT} {
  foreach name [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty [required_file $library_dir/$name Liberty]
  }
}
# The SRAMs have a typical view only, used at both corners.
foreach master $macro_masters {
  read_liberty [required_file $library_dir/$master.lib "SRAM Liberty"]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set layout_time [clock format [file mtime $layout_file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
if {[file extension $layout_file] eq ".v"} {
  read_verilog $layout_file
  link_design cse
  set layout_source "$layout_file of $layout_time (netlist, not placed)"
} else {
  read_def $layout_file
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced instances of $layout_file are not placed"
  }
  set layout_source "$layout_file of $layout_time"
}

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics_source "extracted ([file tail $spef_file])"
} elseif {[file extension $layout_file] eq ".v"} {
  set parasitics_source "none (netlist)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics_source "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A tree is taken to exist when no net drives more register or SRAM clock
# pins than a leaf of the tree builder does. Before the tree, one root net
# drives thousands of them.
set tree_leaf_limit 64

# Register and SRAM clock pins by the clock that reaches them. A register
# behind a divided root is listed under its generated clock alone, although
# all_registers -clock also gives it for the master clock.
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -quiet [get_full_name $macro]/clk]
    if {$pin eq ""} {
      error "SRAM [get_full_name $macro] has no clk pin"
    }
    lappend pins $pin
  }
  set domains [dict create]
  foreach pin $pins {
    foreach pin_clock [get_property $pin clocks] {
      dict lappend domains [get_full_name $pin_clock] $pin
    }
  }
  return $domains
}

# The shift mode's constraints clock the registers by clk_scan alone.
set tree_clocks {clk_core clk_half clk_quarter clk_ring}
if {[info exists ::env(CHECK_TREE_CLOCKS)] && $::env(CHECK_TREE_CLOCKS) ne ""} {
  set tree_clocks $::env(CHECK_TREE_CLOCKS)
}

set sink_domains [clock_sink_pins]
set sinks_per_net [dict create]
foreach clock_name $tree_clocks {
  if {![dict exists $sink_domains $clock_name]} {
    error "no register or SRAM clock pin is clocked by $clock_name"
  }
  foreach pin [dict get $sink_domains $clock_name] {
    dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
  }
}
set widest_clock_net ""
set widest_clock_sinks 0
dict for {net count} $sinks_per_net {
  if {$count > $widest_clock_sinks} {
    set widest_clock_net $net
    set widest_clock_sinks $count
  }
}
set clock_tree_present [expr {$widest_clock_sinks <= $tree_leaf_limit}]
