# ============================================================================
# bad_layers.tcl : flow settings with signals up to M8
# ============================================================================
# Written by make_cases.py.
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set max_routing_layer M8
