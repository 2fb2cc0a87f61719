# Port constraints shared by the design and the model. Every port is timed
# against its own clock with zero budgets, so a slack is the port's own
# timing, and the clocks are asynchronous as in operation.
set navelwort_mode func
set ::clock_tree_built 1
source $constraint_dir/clocks.tcl
delete_generated_clock [get_clocks out_clk]
set_clock_groups -asynchronous -group clk -group ch_clk -group tck

# The model carries the derates of the session that wrote it, so its own
# arcs are taken without derates. The board's drivers at its pins keep them,
# as they do at the chip's pads, so that each driver delay is the same on
# both sides.
if {$model_side} {
  foreach type {cell_delay cell_check} {
    set_timing_derate -$type -early 1.0 [get_cells u_chip]
    set_timing_derate -$type -late 1.0 [get_cells u_chip]
  }
}

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_load 9.5 [get_ports {tdo spi_miso}]

# INPUTS
set_input_delay 0.0 -clock ch_clk [get_ports {ch_soft[*] ch_valid ch_sof}]
set_input_delay 0.0 -clock tck [get_ports {tms tdi trst_n}]
set_input_delay 0.0 -clock clk [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay 0.0 -clock ch_clk -add_delay [get_ports rst_n]
set_input_delay 0.0 -clock tck -add_delay [get_ports rst_n]

# OUTPUTS
set_output_delay 0.0 -clock clk [get_ports {out_clk out_data[*] out_valid out_last out_crc_ok spi_miso irq}]
set_output_delay 0.0 -clock tck -clock_fall [get_ports tdo]

# The model was written without hold or removal checks at these inputs,
# as the func mode has none.
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi rst_n trst_n}]
