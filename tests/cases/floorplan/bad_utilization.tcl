# ============================================================================
# bad_utilization.tcl : flow settings with 40% utilization
# ============================================================================
# Written by make_cases.py.
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set target_utilization 0.40
