source [file dirname [info script]]/settings.tcl
file mkdir $report_dir

# ECO_PASS=hold is a second pass on the database of the first, which only
# repairs hold again on its own extraction and routes the change.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "full"}]
if {$pass ni {full hold}} {
  error "ECO_PASS is full or hold, not '$pass'"
}
set prefix [expr {$pass eq "hold" ? "hold_" : ""}]
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/6_3_route.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_4_eco.odb"}]
set spef_dir $build_dir/eco
file mkdir $spef_dir

read_db $in_db

# LIBERTY
# Every mode at the slow and the fast corner is a scene of its own, so that
# one repair sees all eight and the timer never mixes two corners' latencies
# in one scene.
set eco_corners {slow_1p08V_125C fast_1p32V_m40C}
foreach corner $eco_corners {
  set files [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_$io_lib_corner($corner).lib]
  foreach macro $sram_cells {
    lappend files $kit_dir/sg13g2_sram/lib/${macro}_$sram_lib_corner($corner).lib
  }
  foreach file $files {
    read_liberty $file
  }
  set liberty($corner) $files
}
set_thread_count $threads

# EXTRACTION
# Extraction runs in a session of its own, because it rewrites the routed
# wires that the detailed router reads later. The rules are nominal. Sign-off
# takes max and min RC as the capacitance times 1.12 and 0.88, and the slow
# and fast scenes get the same here. Each adjust_rc scales the extracted
# values, not the last adjusted ones.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef_dir/$::env(ECO_EXTRACT)_max.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $spef_dir/$::env(ECO_EXTRACT)_min.spef
  exit 0
}

proc extract_corners {db tag} {
  set start [clock seconds]
  exec env ECO_EXTRACT=$tag ECO_PASS=$::pass IN_DB=$db openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
  puts "extraction took [expr {[clock seconds] - $start}] s"
}

# SCENES
set ::clock_tree_built 1
set modes {func bist shift capture}

# The scenes of one session share out_clk's latency, so the fast scenes see
# the slow corner's forwarded clock, and hold repair would add about 3 ns of
# buffers to every bus output. The bus hold of func and bist is left to
# sign-off, which times one corner at a time.
foreach mode $modes {
  set sdc_file $constraint_dir/$mode.sdc
  if {$mode in {func bist}} {
    set sdc_file $spef_dir/${mode}_repair.sdc
    set handle [open $sdc_file w]
    puts $handle "source $constraint_dir/$mode.sdc"
    puts $handle {set_false_path -hold -to [get_ports {out_data[*] out_valid out_last out_crc_ok}]}
    close $handle
  }
  read_sdc -mode $mode $sdc_file
}

proc define_scenes {tag} {
  global modes eco_corners liberty spef_dir scenes
  read_spef -name ${tag}_max $spef_dir/${tag}_max.spef
  read_spef -name ${tag}_min $spef_dir/${tag}_min.spef
  set scenes {}
  foreach mode $modes {
    foreach corner $eco_corners {
      set scene ${mode}_[lindex [split $corner _] 0]
      set spef [expr {[string match slow* $corner] ? "${tag}_max" : "${tag}_min"}]
      define_scene $scene -mode $mode -liberty $liberty($corner) -spef $spef
      lappend scenes $scene
    }
  }
}

proc report_scenes {title} {
  global scenes report_dir
  set report $report_dir/eco_$::prefix$title.rpt
  file delete $report
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end >> $report
  }
  puts "$title: setup [sta::worst_slack -max] ns, hold [sta::worst_slack -min] ns"
}

# The timing after the ECO is read in a session of its own too.
if {[info exists ::env(ECO_REPORT)]} {
  define_scenes $::env(ECO_REPORT)
  report_scenes after
  exit 0
}

extract_corners $in_db ${prefix}before
define_scenes ${prefix}before
report_scenes before

# EDITS
# Every change below is tracked by the incremental global router, and the
# nets whose pins change lose their wires for the detailed router.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set old_pins([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set old_place([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental

# SRAM INPUTS
# The macros allow 0.595 ns of input slew at the slow corner, and the long
# nets to their pin rows give more than placement estimates show. The pins
# of one net that are over 85% of the limit get a buffer beside them. The
# second pass looks again on its own extraction, since the first pass's
# design repair can leave a long wire to a pin (run 012: a buf_4 over
# 454 um to an address pin, 0.617 ns).
proc buffer_sram_inputs {} {
  global block sram_cells prefix
  set sram_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_cells} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 0.506} {
        dict lappend sram_nets [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set sram_buffers 0
  dict for {net pins} $sram_nets {
    set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    set cell [expr {[string match *CLK [get_full_name [lindex $pins 0]]] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name sram_slew_$prefix$sram_buffers -net_name sram_slew_net_$prefix$sram_buffers
    incr sram_buffers
  }
  puts "SRAM input nets buffered: $sram_buffers"
}


if {$pass eq "full"} {

# UNLOADED BUFFERS
# Repair during placement can leave a buffer whose output drives nothing.
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
    puts "unloaded buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# PORT REGISTERS
# The port budgets count from the mean arrival of the clk registers, so an
# output-bus register that the tree clocks early gets a buffer of its own
# ahead of its clock pin.
proc clk_register_mean {} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] && [llength [get_property $pin clocks]]} {
      if {"clk" in [get_property [get_property $pin clocks] full_name]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}

set port_registers {}
foreach port [get_ports {out_data[*] out_valid out_last out_crc_ok}] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[string first / $start_name] < 0} {
      continue
    }
    set clock_pin [get_pins -quiet [file dirname $start_name]/CLK]
    if {[llength $clock_pin]} {
      lappend port_registers [get_property $clock_pin full_name]
    }
  }
}
set port_registers [lsort -unique $port_registers]
set skew_limit 0.30
set skew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set mean [clk_register_mean]
  set early {}
  foreach name $port_registers {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "port register %-50s %7.3f ns, mean %7.3f ns" $name $arrival $mean]
    if {$arrival < $mean - $skew_limit} {
      lappend early $name
    }
  }
  if {![llength $early]} {
    break
  }
  foreach name $early {
    set pin [get_pins $name]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name port_skew_$skew_buffers -net_name port_skew_net_$skew_buffers
    incr skew_buffers
  }
}
puts "port registers: [llength $port_registers], clock buffers added: $skew_buffers"

# CLOCK NETS
# The kit's fanout limit of 8 holds on clock nets too. A clock net with more
# loads gets one buffer of its driver's type for each group of up to eight
# loads, taken in order of x.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    continue
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $cell
    } elseif {[get_property $cell ref_name] ne "sg13g2_antennanp"} {
      lappend loads [list [lindex [[sta::sta_to_db_inst $cell] getLocation] 0] $pin]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set master [get_property $driver ref_name]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lappend group [lindex $load 1]
    }
    insert_buffer -buffer_cell $master -load_pins $group \
      -buffer_name clock_fanout_$clock_buffers -net_name clock_fanout_net_$clock_buffers
    incr clock_buffers
  }
  puts "clock net [$net getName]: [llength $loads] loads split over [expr {([llength $loads] + 7) / 8}] buffers"
}

# Sign-off allows 150 ps of clock slew at the typical corner, which is
# about 165 ps at the slow one. Register clock pins over 150 ps at the slow
# corner get a buffer of their own next to them. Clock gates are left out,
# since a buffer there would move a whole engine's branch.
set slow_pins {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] && [get_property $pin slew_max] > 0.150} {
    lappend slow_pins $pin
  }
}
foreach pin $slow_pins {
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  puts [format "clock pin %s at %.3f ns slew gets a buffer" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name clock_slew_$clock_buffers -net_name clock_slew_net_$clock_buffers
  incr clock_buffers
}
puts "clock buffers added: $clock_buffers"

# SRAM INPUT SLEW
buffer_sram_inputs

}

# CLOCK INSERTION AND SPREAD
# The tree is balanced at the tree stage on placement estimates, and its
# branches move apart by up to 0.2 ns once routed (clocking document). Both
# passes set it again on their own extraction, once each, since the nets
# that a pass changes have no extracted wires until the next.
#
# Insertion: while the latest clk register arrives after clock_eco_latest
# and its clock path carries a balancing stage (clk_delay) that the tree
# stage added, the stage nearest to it is taken out, which moves its branch
# one stage earlier.
#
# Spread: the clk registers that then arrive more than clock_eco_spread
# before the latest one are delayed. The tree is walked from the pad: a
# buffer or gate whose registers are all early, and far enough from the
# latest that the stages keep them clock_eco_step each before it, gets
# delay stages at its input and is not descended into; early registers on a
# net that cannot be delayed whole get stages between the net and their
# clock pins. Branches with SRAM pins are never delayed whole, since that
# would move the SRAMs' offset. Only early registers move here.
#
# clock_eco_latest is the insertion target (4.2 ns) and clock_eco_spread
# the spread target (0.6 ns), less margins for the difference between this
# extraction and the final database's (per-column tree on run 007's
# placement: latest register 4.216 ns here on the routed database, 4.198 ns
# on the final one). A sg13g2_buf_4 stage in the tree takes 0.13 to 0.19 ns
# at the slow corner (clk_delay stages on that routed database):
# clock_eco_stage is the least, clock_eco_step the most with room.
set clock_eco_latest 4.15
set clock_eco_spread 0.5
set clock_eco_step 0.2
set clock_eco_stage 0.13

proc clock_node_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && $master ne $::clock_gate_cell} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_node_input {inst} {
  set name [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
  get_pins [$inst getName]/$name
}

# Earliest and latest clk register below a net, and whether an SRAM or a
# pin of another kind hangs below it.
proc clock_subtree {net} {
  set name [$net getName]
  if {[info exists ::subtree_min($name)]} {
    return
  }
  set low 1e9
  set high -1e9
  set fixed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_node_output $inst]
    if {$output ne ""} {
      clock_subtree $output
      set output_name [$output getName]
      set low [expr {min($low, $::subtree_min($output_name))}]
      set high [expr {max($high, $::subtree_max($output_name))}]
      set fixed [expr {$fixed || $::subtree_fixed($output_name)}]
    } elseif {[dict exists $::register_arrival [$inst getName]/[[$iterm getMTerm] getName]]} {
      set arrival [dict get $::register_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      set fixed 1
    }
  }
  set ::subtree_min($name) $low
  set ::subtree_max($name) $high
  set ::subtree_fixed($name) $fixed
}

proc clock_delay_here {pins x y} {
  set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_spread_$::prefix$::spread_buffers -net_name clock_spread_net_$::prefix$::spread_buffers]
  incr ::spread_buffers
  return $buffer
}

# Stages that lift the earliest register to the threshold at a stage's
# least delay, no more than keep the latest clock_eco_step a stage before
# the latest register.
proc clock_stages {low high threshold latest} {
  set needed [expr {int(ceil(($threshold - $low) / $::clock_eco_stage))}]
  set allowed [expr {int(floor(($latest - $high) / $::clock_eco_step))}]
  expr {max(0, min($needed, $allowed))}
}

proc clock_spread_net {net threshold latest} {
  set early {}
  set early_arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_node_output $inst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {$output ne ""} {
      set output_name [$output getName]
      if {$::subtree_min($output_name) >= $threshold} {
        continue
      }
      set stages [clock_stages $::subtree_min($output_name) $::subtree_max($output_name) $threshold $latest]
      if {!$::subtree_fixed($output_name) && $stages > 0} {
        lassign [$inst getLocation] x y
        puts [format "clock spread: %s delayed by %d stages, registers below %.3f to %.3f ns" [$inst getName] \
          $stages $::subtree_min($output_name) $::subtree_max($output_name)]
        for {set stage 0} {$stage < $stages} {incr stage} {
          clock_delay_here [clock_node_input $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]
        }
        incr ::spread_nodes
      } else {
        clock_spread_net $output $threshold $latest
      }
    } elseif {[dict exists $::register_arrival $pin_name] && [dict get $::register_arrival $pin_name] < $threshold} {
      lappend early [get_pins $pin_name]
      lappend early_arrivals [dict get $::register_arrival $pin_name]
    }
  }
  if {[llength $early]} {
    set x 0.0
    set y 0.0
    foreach pin $early {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px / 1000.0}]
      set y [expr {$y + $py / 1000.0}]
    }
    set x [expr {$x / [llength $early]}]
    set y [expr {$y / [llength $early]}]
    set stages [clock_stages [tcl::mathfunc::min {*}$early_arrivals] [tcl::mathfunc::max {*}$early_arrivals] $threshold $latest]
    puts [format "clock spread: %d registers on %s delayed by %d stages" [llength $early] [$net getName] $stages]
    if {$stages > 0} {
      set buffer [clock_delay_here $early $x $y]
      for {set stage 1} {$stage < $stages} {incr stage} {
        clock_delay_here [get_pins [get_full_name $buffer]/A] $x $y
      }
    }
    incr ::spread_pins [llength $early]
  }
}

proc clk_register_arrivals {} {
  global block sram_cells clock_gate_cell
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $sram_cells || [$master getName] eq $clock_gate_cell} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && "clk" in [get_property $clocks full_name]} {
      dict set arrivals [$inst getName]/CLK [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc latest_register {arrivals} {
  set latest_pin ""
  set latest 0.0
  dict for {pin arrival} $arrivals {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  list $latest_pin $latest
}

# The balancing stage (clk_delay) nearest to a register on its clock path.
proc balancing_stage {pin_name} {
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  for {set level 0} {$level < 60} {incr level} {
    if {[catch {net_driver_iterm $net} driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clk_delay_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no driver"
}

# A buffer taken out of the tree: its loads go to its input net.
proc remove_clock_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set removed_stages 0
for {set round 1} {$round <= 8} {incr round} {
  lassign [latest_register [clk_register_arrivals]] latest_pin latest
  if {$latest <= $clock_eco_latest} {
    break
  }
  set stage [balancing_stage $latest_pin]
  if {$stage eq ""} {
    puts [format "clock insertion: latest register %s at %.3f ns has no balancing stage on its path" $latest_pin $latest]
    break
  }
  puts [format "clock insertion: latest register %s at %.3f ns, stage %s taken out" $latest_pin $latest [$stage getName]]
  remove_clock_stage $stage
  incr removed_stages
}
puts "clock insertion: $removed_stages balancing stages taken out"

set spread_buffers 0
set clk_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set register_arrival [clk_register_arrivals]
lassign [latest_register $register_arrival] latest_pin latest
clock_subtree $clk_root
set threshold [expr {$latest - $clock_eco_spread}]
set spread_nodes 0
set spread_pins 0
if {$subtree_min([$clk_root getName]) < $threshold} {
  clock_spread_net $clk_root $threshold $latest
}
puts [format "clock spread: registers %.3f to %.3f ns, %d tree nodes and %d register pins delayed" \
  $subtree_min([$clk_root getName]) $latest $spread_nodes $spread_pins]
puts "clock spread buffers added: $spread_buffers"

# SETUP BY SIZING
# The second pass first upsizes cells where setup is under the margin, on
# the extracted nets, since rerouting the first pass's changes lengthened a
# few weak drivers' nets (run 007: an a22oi_1 on the handover bus went from
# 0.11 to 0.17 pF, and its path from +0.59 to +0.30 ns). Sizing keeps every
# net, so the extraction stays valid.
if {$pass eq "hold"} {
  set start [clock seconds]
  repair_timing -setup -setup_margin 0.6 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  puts "setup sizing took [expr {[clock seconds] - $start}] s"
}

# HOLD
# The hold margin covers the difference between this extraction and
# sign-off's.
set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
puts "hold repair took [expr {[clock seconds] - $start}] s"

if {$pass eq "hold"} {
  buffer_sram_inputs
}

if {$pass eq "full"} {

# DRIVERS OVER THEIR CAPACITANCE LIMIT
# Placement estimates miss some loads that extraction shows, so a driver
# over 85% of its limit on the extracted nets takes the next size up. The
# margin covers this extraction reading up to 15% less load than sign-off's.
set_max_capacitance 0.255 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set resized 0
foreach line [split $capacitance_report "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin_name [lindex $line 0]
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size] || [string match sg13g2_IOPad* $master]} {
    continue
  }
  set bigger [[ord::get_db] findMaster ${base}_[expr {$size * 2}]]
  if {$bigger ne "NULL"} {
    puts "$pin_name: $master to [$bigger getName]"
    replace_cell [$inst getName] [$bigger getName]
    incr resized
  }
}
puts "drivers resized for capacitance: $resized"

# DESIGN RULES
# Slew and capacitance are repaired on placement estimates. With only the
# extracted nets, the new nets would have no parasitics, and a trial built
# weak buffer trees that missed recovery once routed.
set start [clock seconds]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.0
}
puts "design rule repair took [expr {[clock seconds] - $start}] s"

}

# LEGALIZATION
# Only new and resized cells move, so that the wires of the others stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_place($name)] && [lindex $old_place($name) 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_eco$prefix.rpt

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists old_place($inst_name)] || $old_place($inst_name) ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "nets to route again: $changed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco$prefix.rpt

# DETAILED ROUTE
set diode_cell sg13g2_antennanp
set antenna_margin 10
set start [clock seconds]
detailed_route -output_drc $report_dir/eco_${prefix}route_drc.rpt -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"

# ANTENNAS
unset_dont_use $diode_cell
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $report_dir/eco_${prefix}antenna_$round.rpt] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/eco_${prefix}route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $report_dir/eco_${prefix}antenna.rpt
write_db $out_db

# TIMING AFTER THE ECO
extract_corners $out_db ${prefix}after
exec env ECO_REPORT=${prefix}after ECO_PASS=$pass IN_DB=$out_db openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
