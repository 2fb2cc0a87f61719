set navelwort_mode bist
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl

# MODE
# Scan is off in operation.
set_case_analysis 0 [get_ports test_mode]

# Every flop loads its functional input in operation.
set_case_analysis 0 [get_ports scan_en]

# Scan data reaches only scan inputs that scan_en leaves unselected in
# operation, so it is held too.
set_case_analysis 0 [get_ports {scan_in[*]}]

# BIST run: every collar's BIST_EN register holds 1, so the macros are timed
# through their BIST pins and the collars' compare paths.
set_case_analysis 1 [get_pins {u_core.*u_collar.bist_enable*/Q}]

source $sdc_dir/ports.tcl
source $sdc_dir/crossings.tcl
