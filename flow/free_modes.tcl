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

# The bus hold is left to sign-off, which times one corner at a time. With
# both corners loaded in one session, the fast corner gets the slow corner's
# out_clk latency, and hold repair would add about 3 ns of buffers to every
# bus output.
set_false_path -hold -to [get_ports {out_data[*] out_valid out_last out_crc_ok}]
