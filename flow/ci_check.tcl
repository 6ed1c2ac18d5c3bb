# ============================================================================
# ci_check.tcl : constraints, macros and supplies after global placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage 3_1b_scan_stitch

# An SDC name that matches nothing stops the session before this point.
read_constraints $mode

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set misses 0

proc miss {text} {
  global misses mode
  puts "ci_check $mode MISS: $text"
  incr misses
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The timer lists as unconstrained every endpoint without a clocked check,
# which includes the reset synchronizers' first stages that set_max_delay
# alone bounds. An endpoint counts as unconstrained here only when no timing
# path of any group ends at it, as in sign-off.
with_output_to_variable listing {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
set bounded 0
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    miss "endpoint $pin_name of the timer's list is no pin or port"
    continue
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    incr bounded
  } else {
    incr unconstrained
    if {$unconstrained <= 10} {
      miss "endpoint $pin_name is unconstrained in mode $mode"
    }
  }
}
if {$unconstrained > 10} {
  miss "[expr {$unconstrained - 10}] more unconstrained endpoints in mode $mode"
}
puts "ci_check $mode: $bounded endpoints bounded by path delays alone"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    miss "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    miss "$name is off the manufacturing grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      miss "$name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$macro_boxes eq {}} {
  miss "no SRAM in the design"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 10} {
  miss "[expr {$open_supplies - 10}] more supply pins on no net"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    miss "grid of $net is not connected: $result"
  }
}

if {$misses > 0} {
  error "ci_check: $misses misses in mode $mode"
}
puts "ci_check $mode: constraints, [llength $macro_boxes] SRAMs and supplies pass"
