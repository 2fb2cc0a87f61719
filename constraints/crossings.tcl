# CLOCK DOMAIN CROSSINGS
# clk, ch_clk and tck are asynchronous in operation. Every signal between
# them passes a synchronizer or a Gray-coded FIFO pointer. Each direction
# gets a bound of one clk period, which keeps pointer bits within one period
# of each other, and no hold check.
foreach {launch capture} {clk ch_clk ch_clk clk clk tck tck clk} {
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
