set navelwort_mode capture
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl

# MODE
# Scan test: the TAP clock runs uninverted and the reset synchronizers are
# bypassed, so the three clock pads act as one tester clock.
set_case_analysis 1 [get_ports test_mode]

# Scan capture: every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.tcl
