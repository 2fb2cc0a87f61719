source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

# CLOCK REPORT
# The tree is judged one corner at a time in a session of its own, because
# with two corners loaded a generated clock mixes their latencies. The main
# run starts one child for each corner with CTS_REPORT_CORNER set.
proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

if {[info exists ::env(CTS_REPORT_CORNER)]} {
  set corner $::env(CTS_REPORT_CORNER)
  set db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_1_cts.odb"}]
  set report $report_dir/clock_tree_$corner.rpt
  set kit_corners [list $corner]
  read_db $db
  source $flow_dir/load_kit.tcl
  set ::clock_tree_built 1
  read_sdc $constraint_dir/func.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement

  # Flop clock pins by clock, SRAM clock pins and SRAM inputs
  set block [ord::get_db_block]
  set flop_arrivals {}
  set sram_rows {}
  set sram_hold {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_cells} {
      set name [$inst getName]
      set worst_hold 1e9
      set worst_setup 1e9
      foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in {A_CLK B_CLK}} {
          lappend sram_rows [list $name/$pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
          continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold ne "" && $hold < $worst_hold} {
          set worst_hold $hold
        }
        if {$setup ne "" && $setup < $worst_setup} {
          set worst_setup $setup
        }
      }
      lappend sram_hold [list $name $worst_setup $worst_hold]
    } elseif {[[$inst getMaster] isSequential]} {
      set clock_pin [get_pins -quiet [$inst getName]/CLK]
      if {[llength $clock_pin] && [llength [get_property $clock_pin clocks]]} {
        if {[get_property [lindex [get_property $clock_pin clocks] 0] full_name] eq "clk"} {
          set arrival [get_property $clock_pin arrival_max_rise]
          lappend flop_arrivals $arrival
          set name [$inst getName]
          if {[regexp {u_engine(\d)[./\\]+g_handover} $name -> engine]} {
            lappend group_arrivals(handover$engine) $arrival
          } elseif {[regexp {u_engine(\d)} $name -> engine]} {
            lappend group_arrivals(engine$engine) $arrival
          } else {
            lappend group_arrivals(core) $arrival
          }
        }
      }
    }
  }
  set flop_mean [mean $flop_arrivals]
  set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
  set flop_max [tcl::mathfunc::max {*}$flop_arrivals]

  # Hold buffers and cell area
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }

  set handle [open $report w]
  puts $handle "Clock tree at $corner, placement parasitics, [llength $flop_arrivals] flops on clk"
  puts $handle ""
  puts $handle [format "%-34s %8.3f ns" "clk flop arrival, mean" $flop_mean]
  puts $handle [format "%-34s %8.3f ns" "clk flop arrival, earliest" $flop_min]
  puts $handle [format "%-34s %8.3f ns" "clk flop arrival, latest" $flop_max]
  puts $handle ""
  puts $handle [format "%-12s %6s %8s %8s %8s" "clk group" flops mean earliest latest]
  foreach group [lsort [array names group_arrivals]] {
    set values $group_arrivals($group)
    puts $handle [format "%-12s %6d %8.3f %8.3f %8.3f" $group [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $handle ""
  puts $handle [format "%-44s %8s %8s %10s" "SRAM clock pin" early late "late-mean"]
  foreach row $sram_rows {
    lassign $row pin early late
    puts $handle [format "%-44s %8.3f %8.3f %10.3f" $pin $early $late [expr {$late - $flop_mean}]]
  }
  puts $handle ""
  puts $handle [format "%-34s %12s %12s" "SRAM inputs" "worst setup" "worst hold"]
  foreach row $sram_hold {
    lassign $row name setup hold
    puts $handle [format "%-34s %12.3f %12.3f" $name $setup $hold]
  }
  puts $handle ""
  puts $handle [format "%-34s %8d cells %10.1f um2 %6.2f %% of cell area" "hold buffers" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $handle [format "%-34s %10.3f ns, TNS %10.3f ns" "setup WNS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $handle [format "%-34s %10.3f ns, TNS %10.3f ns" "hold WNS" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $handle
  report_clock_skew >> $report
  report_checks -path_delay max -group_path_count 3 -format end >> $report
  report_checks -path_delay min -group_path_count 3 -format end >> $report
  exit 0
}

# Repair after the tree looks at both ends of the kit, so both Liberty sets
# are read before the database.
set kit_corners [list $timing_corner fast_1p32V_m40C]
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_2_dplace.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_1_cts.odb"}]
read_db $in_db
source $flow_dir/load_kit.tcl
read_sdc $constraint_dir/func.sdc
source $flow_dir/free_modes.tcl

# PARASITICS
# The technology LEF's wire capacitance is about half of what extraction
# finds, so estimates take the per-layer values that the IHP platform of
# OpenROAD-flow-scripts correlated against extraction.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

# CLOCK TREES
# The clk trunk, its branches and the clock gates' places come first
# (clock_tree.tcl). The tree builder then builds only below the branch
# ends, and the ch_clk and tck trees from their pads.
source $flow_dir/clock_tree.tcl
set block [ord::get_db_block]
lappend tree_nets \
  [[[[$block findInst u_pad_ch_clk] findITerm p2c] getNet] getName] \
  [[[[$block findInst u_pad_tck] findITerm p2c] getNet] getName] \
  [[[[$block findInst u_core.u_tap.u_tck_clock.u_cell] findITerm Y] getNet] getName]

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 100
set macro_cluster_size 4
set macro_cluster_diameter 150
set clock_buffer_distance 200
set hold_margin 0.03

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. The root nets keep default width and spacing, so
# that repair after the tree does not meet ODB-0445 on their rule. Dummy
# loads are off, because the builder then failed to find the physical view
# of sg13g2_inv_8 (CTS-0118).
set start [clock seconds]
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $macro_cluster_size \
  -macro_clustering_max_diameter $macro_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
puts "clock tree took [expr {[clock seconds] - $start}] s"

# BALANCE
set ::clock_tree_built 1
read_sdc $constraint_dir/func.sdc
source $flow_dir/free_modes.tcl
set start [clock seconds]
balance_clock_tree
puts "clock balance took [expr {[clock seconds] - $start}] s"

# PORT BUDGETS
# The constraints move the port budgets to the clock arrival at the
# registers once the tree exists.
read_sdc $constraint_dir/func.sdc
source $flow_dir/free_modes.tcl
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Hold buffers are counted by their name prefix for the area share below.
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
puts "timing repair took [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt

write_db $out_db

# REPORTS
foreach corner $kit_corners {
  exec env CTS_REPORT_CORNER=$corner OUT_DB=$out_db openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
  puts [exec cat $report_dir/clock_tree_$corner.rpt]
}
