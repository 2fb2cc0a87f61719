# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The kit's tri-state pads are characterized up to 10 pF on the pad pin, and
# the pad's own pin adds up to 0.27 pF, so tdo and spi_miso are specified
# into 9.5 pF of board load.
set_load 9.5 [get_ports {tdo spi_miso}]

set channel_inputs [get_ports {ch_soft[*] ch_valid ch_sof}]
set output_bus [get_ports {out_data[*] out_valid out_last out_crc_ok}]

if {$navelwort_mode in {func bist}} {

  # CHANNEL INPUT
  set_input_delay -clock ch_clk -max 17.0 $channel_inputs
  set_input_delay -clock ch_clk -min 2.0 $channel_inputs

  # OUTPUT BUS
  # The board gets 6 ns of hold after the out_clk edge that samples a byte.
  set bus_hold 6.0
  set_output_delay -clock out_clk -max 15.0 $output_bus
  set_output_delay -clock out_clk -min [expr {-$bus_hold}] $output_bus

  # The bus registers load one clk cycle after out_clk rises, so a byte has
  # three clk cycles to the next rising edge of out_clk and changes again
  # 8.68 ns after the edge that samples it. Setup is checked from the launch
  # three clk cycles before the capture edge. A testbench assertion checks
  # that the bus changes only in that load slot.
  set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $output_bus

  # Hold is checked against the capture edge 8.68 ns before the next launch,
  # for the same reason as the setup multicycle above.
  set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $output_bus

  # JTAG
  set_input_delay -clock tck -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
  set_input_delay -clock tck -min [expr {0.5 * $tck_period}] [get_ports {tms tdi}]

  # TDO leaves on the falling edge of tck and the tester strobes it at the
  # next falling edge, so its budget counts from that edge.
  set_output_delay -clock tck -clock_fall -max [expr {0.45 * $tck_period}] [get_ports tdo]
  set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

} else {

  # CHANNEL INPUT
  set_input_delay -clock ch_clk -max [expr {0.5 * $ch_clk_period}] $channel_inputs
  set_input_delay -clock ch_clk -min [expr {0.5 * $ch_clk_period}] $channel_inputs

  # OUTPUT BUS
  # The tester strobes the bus against the clock that it drives on the clk
  # pad, not against the divided out_clk.
  set_output_delay -clock clk -max [expr {0.45 * $clk_period}] $output_bus
  set_output_delay -clock clk -min 0.0 $output_bus

  # JTAG
  set_input_delay -clock tck -max [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
  set_input_delay -clock tck -min [expr {0.5 * $tck_period}] [get_ports {tms tdi}]
  set_output_delay -clock tck -max [expr {0.45 * $tck_period}] [get_ports tdo]
  set_output_delay -clock tck -min 0.0 [get_ports tdo]

  # SCAN DATA AND ENABLE
  # The tester changes scan_en at mid-period like the data. It is held
  # constant in shift and timed in capture, to every scan flop, clock gate
  # and SRAM enable that it reaches.
  set scan_inputs [get_ports {scan_in[*] scan_en}]
  set_input_delay -clock clk -max [expr {0.5 * $clk_period}] $scan_inputs
  set_input_delay -clock clk -min [expr {0.5 * $clk_period}] $scan_inputs
  set_output_delay -clock clk -max [expr {0.45 * $clk_period}] [get_ports {scan_out[*]}]
  set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
}

# SPI AND INTERRUPT
# The zero delays only give the timer a clock for these asynchronous pins.
# The bounds below replace the check against it.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set spi_outputs [get_ports {spi_miso irq}]
set_input_delay 0.0 -clock clk $spi_inputs
set_output_delay 0.0 -clock clk $spi_outputs

# spi_miso must be valid 40 ns after a falling edge of spi_sclk. The MISO
# register loads at most three clk periods (26.04 ns) after the edge reaches
# the SCLK synchronizer, so the pin paths and the clock spread between the
# two registers share 13.96 ns: 4 ns in, 8 ns out, and the 0.6 ns register
# spread that Clocking allows. The 4 ns also keeps spi_mosi within its setup
# and hold window at the synchronizers.
set_max_delay 4.0 -ignore_clock_latency -from $spi_inputs

# No hold check on asynchronous inputs.
set_false_path -hold -from $spi_inputs

# spi_miso and irq are read by an asynchronous host, with 8 ns out of the
# 40 ns above.
set_max_delay 8.0 -ignore_clock_latency -to $spi_outputs

# No hold check on asynchronous outputs.
set_false_path -hold -to $spi_outputs

# The select turns the spi_miso driver off without a register between them.
# This path gets the one clk period that Integration (SPI timing) gives for
# the release, in place of the two bounds above. It is named through the
# pad's pin, since it ends at the bond pad as well as at the port.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso/pad]

# RESETS
# As for SPI, the zero delays only give the timer a clock.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]

# rst_n and trst_n are asserted asynchronously. rst_n is released through
# synchronizers in operation and straight to the flops in scan test, and
# trst_n straight to the TAP.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n trst_n}]

# No removal check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n trst_n}]
