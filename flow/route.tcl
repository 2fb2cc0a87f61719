source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

# ROUTE_STEP picks global (to 6_2_grt.odb), detail (from it, to
# 6_3_route.odb) or both, so that a run can restart at the detailed router.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "both"}]
if {$step ni {global detail both}} {
  error "ROUTE_STEP must be global, detail or both, not $step"
}
set grt_db [expr {$step eq "global" && [info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_2_grt.odb"}]
if {$step eq "detail" && [info exists ::env(IN_DB)]} {
  set grt_db $::env(IN_DB)
}
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/6_1_cts.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_3_route.odb"}]

set kit_corners [list $timing_corner fast_1p32V_m40C]
read_db [expr {$step eq "detail" ? $grt_db : $in_db}]
source $flow_dir/load_kit.tcl
set ::clock_tree_built 1
read_sdc $constraint_dir/func.sdc

# PARASITICS
# The technology LEF's wire capacitance is about half of what extraction
# finds, so estimates take the per-layer values that the IHP platform of
# OpenROAD-flow-scripts correlated against extraction.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set diode_cell sg13g2_antennanp
set antenna_margin 10
set antenna_iterations 5

if {$step in {global both}} {

  # GLOBAL ROUTE
  set start [clock seconds]
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose
  puts "global route took [expr {[clock seconds] - $start}] s"

  # REPAIR ON ROUTED ESTIMATES
  # Slew, capacitance and setup are repaired again on the global routes,
  # which see the detours that placement estimates miss. The changed nets
  # are rerouted incrementally. Hold waits for the ECO stage, which repairs
  # it on extracted wires in every mode; here it ran 73 minutes for eight
  # buffers in run 006.
  # SKIP_ROUTE_REPAIR=1 leaves it out for a quick pass.
  if {![info exists ::env(SKIP_ROUTE_REPAIR)] || !$::env(SKIP_ROUTE_REPAIR)} {
    set start [clock seconds]
    source $flow_dir/free_modes.tcl
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
    read_sdc $constraint_dir/func.sdc
    puts "repair on global routes took [expr {[clock seconds] - $start}] s"
  }

  # ANTENNAS
  # Repair keeps a margin on the ratio, so that rerouting in the detailed
  # router does not push a net back over the limit.
  set start [clock seconds]
  unset_dont_use $diode_cell
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_antennas -report_file $report_dir/antenna_grt.rpt
  global_connect
  check_placement -verbose -report_file_name $report_dir/check_placement_grt.rpt
  puts "antenna repair took [expr {[clock seconds] - $start}] s"

  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $kit_corners {
    report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end
  }

  write_db $grt_db
}

if {$step in {detail both}} {

  # PAD PINS
  # Each signal port has two pins on its bond pad, the pad square and a
  # sliver at its inner edge, and the detailed router takes one pin a port
  # (DRT-0302). The shapes are moved into the first pin.
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins [$port getBPins]
    foreach pin [lrange $pins 1 end] {
      foreach box [$pin getBoxes] {
        odb::dbBox_create [lindex $pins 0] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      odb::dbBPin_destroy $pin
    }
  }

  # DETAILED ROUTE
  set start [clock seconds]
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  puts "detailed route took [expr {[clock seconds] - $start}] s"

  # ANTENNAS AFTER ROUTING
  # The detailed router can lengthen a net past its ratio. Each round puts
  # diodes on the offenders and routes the changes again. On routed wires
  # the repair takes one iteration a round.
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report_dir/antenna_route_$round.rpt] == 0} {
      break
    }
    set start [clock seconds]
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/route_drc_$round.rpt -verbose 1
    puts "antenna round $round took [expr {[clock seconds] - $start}] s"
  }
  check_antennas -report_file $report_dir/antenna_route.rpt
  write_db $out_db
}
