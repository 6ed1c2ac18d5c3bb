# ============================================================================
# bad_aspect.tcl : flow settings with a 4:1 outline
# ============================================================================
# Written by make_cases.py.
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set aspect_ratio 4.0
