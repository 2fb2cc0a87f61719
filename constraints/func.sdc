set navelwort_mode func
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

# Functional access: every collar's BIST_EN register holds 0, so the macros
# are timed through their functional pins.
set_case_analysis 0 [get_pins {u_core.*u_collar.bist_enable*/Q}]

source $sdc_dir/ports.tcl
source $sdc_dir/crossings.tcl
