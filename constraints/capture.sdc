set navelwort_mode capture
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl

# MODE
# Scan test: the TAP clock runs uninverted and the reset synchronizers are
# bypassed, so the three clock pads act as one tester clock.
set_case_analysis 1 [get_ports test_mode]

# Scan capture: scan_en is left free, so that its change at mid-period is
# timed to every pin it reaches. test_mode alone holds the functional side.

source $sdc_dir/ports.tcl
