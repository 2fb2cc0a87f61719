source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

# Pin timing of run 013's final database under one set of constraints, for
# the before-and-after tables of its record. SDC_DIR is the constraints
# folder to read (this run's, or an earlier commit's checked out elsewhere).
set corner $::env(CORNER)
set mode $::env(MODE)
set kit_corners [list $corner]
read_db $::env(DB)
source $flow_dir/load_kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
read_spef $::env(SPEF)

# SCAN ENABLE
puts "== scan_en, $mode, $corner"
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3

# SCAN DATA
if {$mode in {shift capture}} {
  puts "== scan data, $mode, $corner"
  report_checks -from [get_ports {scan_in[*]}] -path_delay max -format end -group_path_count 1
  report_checks -from [get_ports {scan_in[*]}] -path_delay min -format end -group_path_count 1
  report_checks -to [get_ports {scan_out[*]}] -path_delay max -format end -group_path_count 1
  report_checks -to [get_ports {scan_out[*]}] -path_delay min -format end -group_path_count 1
}

# SPI
puts "== SPI pins, $mode, $corner"
report_checks -from [get_ports {spi_sclk spi_cs_n spi_mosi}] -format end -group_path_count 5
report_checks -to [get_ports spi_miso] -format end -group_path_count 5
report_checks -through [get_pins u_pad_spi_miso/pad] -format end -group_path_count 5

# Clock arrival at the SCLK synchronizer's first stage and at the MISO
# register, whose difference enters the 40 ns figure.
foreach pattern {u_core.u_spi.u_sclk_sync.stage1* u_core.u_spi.spi_miso*} {
  foreach inst [get_cells $pattern] {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $pin]} {
      puts [format "clock arrival %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# OUTPUT BUS
if {$mode eq "func"} {
  set output_bus [get_ports {out_data[*] out_valid out_last out_crc_ok}]
  puts "== output bus setup, $corner"
  report_checks -to $output_bus -path_delay max -format end -group_path_count 3

  puts "== output bus hold as constrained, $corner"
  report_checks -to $output_bus -path_delay min -format end -group_path_count 3

  puts "== output bus hold against 8.68 ns, $corner"
  set_output_delay -clock out_clk -min -8.68 $output_bus
  report_checks -to $output_bus -path_delay min -format end -group_path_count 3
}
