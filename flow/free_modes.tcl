# Repair runs on the func constraints with the mode pins left free, so that
# the shift paths get hold repair and the collars' BIST enable nets, which
# func holds constant, get slew repair.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins {u_core.*u_collar.bist_enable*/Q}]

# Sign-off times scan_en in capture against its 20 ns input delay. Here it is
# timed as a clk input with no delay, so that repair keeps its tree well
# inside that budget. It gets no hold check here, since at the func period
# hold would ask for delay at every scan enable pin, and capture checks it.
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
