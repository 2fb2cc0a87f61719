# Repair runs on the func constraints with the mode pins left free, so that
# the shift paths get hold repair and the collars' BIST enable nets, which
# func holds constant, get slew repair.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins {u_core.*u_collar.bist_enable*/Q}]
