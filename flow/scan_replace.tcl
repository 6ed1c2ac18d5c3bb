# ============================================================================
# scan_replace.tcl : swap flip-flops for their scan twins
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# A scan flop has two more pins than its plain twin, so the master cannot be
# swapped in place. Each flop is rebuilt under its own name instead, so that
# the register names that equivalence checking matches on stay the same.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_name ""
  foreach {plain scan} $scan_swap {
    if {[regexp "^${plain}_ASAP7_75t_(.*)\$" $master_name -> flavor]} {
      set scan_name ${scan}_ASAP7_75t_$flavor
    }
  }
  if {$scan_name eq ""} {
    continue
  }

  set name [$inst getName]
  set keep 0
  foreach pattern $scan_keep_pattern {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no master $scan_name"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    dict set nets QN $output
  }

  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, SE takes scan_en and SI the flop's own
  # output, so that the flop keeps its function with no tie cells.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "Scan replacement"
puts [format "  %-28s %8d" "flip-flops swapped" $swapped]
puts [format "  %-28s %8d" "synchronizer flops kept" $kept]
if {$swapped == 0} {
  error "scan_replace: no flip-flop was swapped"
}

save_stage 2_2_scan
