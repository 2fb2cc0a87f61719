# The clk tree as doc/clocking.rst derives it. Sourced by cts.tcl with the
# database and the functional constraints loaded, ahead of the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HELPERS
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# One buffer that takes the given loads of a net, placed at x y (um).
proc clock_buffer {net loads x y name {master ""}} {
  if {$master eq ""} {
    set master $::clock_trunk_buffer
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [iterm_name $iterm]]
  }
  set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Repeaters from the net's driver to x y, one every clock_trunk_step. The
# last one sits at x y and takes the loads. Returns the first and the last
# buffer. The tool appends a number to each buffer's name.
proc clock_route {net loads x y prefix} {
  lassign [inst_center [[net_driver $net] getInst]] x0 y0
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set count [expr {max(1, int(ceil($length / $::clock_trunk_step)))}]
  set last [clock_buffer $net $loads $x $y ${prefix}_$count]
  set next $last
  for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / $count}]
    set next [clock_buffer $net [list [$next findITerm A]] \
      [expr {$x0 + ($x - $x0) * $fraction}] [expr {$y0 + ($y - $y0) * $fraction}] ${prefix}_$index]
  }
  list $next $last
}

# An inverter between a net and its loads, made in the database because
# insert_buffer takes buffers only.
proc clock_inverter {net x y name} {
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_inverter] $name]
  $inverter setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inverter setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [net_loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  return $output
}

# The tree builder skips a net that a buffer drives (CTS-0105), so a route
# that ends at a tree ends in two inverters. Returns the first buffer and
# the net for the tree builder.
proc clock_route_to_tree {net loads x y prefix} {
  lassign [clock_route $net $loads $x $y $prefix] first last
  set middle [clock_inverter [output_net $last] $x $y ${prefix}_invert_a]
  set tree_net [clock_inverter $middle $x $y ${prefix}_invert_b]
  list $first [$tree_net getName]
}

# SINKS
set clk_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set sram_loads(west) {}
set sram_loads(east) {}
set gate_loads {}
set register_loads {}
set core_center_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set core_center_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach iterm [net_loads $clk_net] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master in $sram_cells} {
    set side [expr {[lindex [inst_center [$iterm getInst]] 0] < $core_center_x ? "west" : "east"}]
    lappend sram_loads($side) $iterm
  } elseif {$master eq $clock_gate_cell} {
    lappend gate_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}

# CLOCK GATES WITH THEIR REGISTERS
# The placer pulls each gate towards the spine, where its 1,800-pin input
# net lies. Each gate goes to the centroid of the registers it clocks, and
# a handover gate to its own registers.
proc gated_registers {gate} {
  set registers {}
  foreach iterm [net_loads [output_net $gate]] {
    if {[[[$iterm getInst] getMaster] getName] ne $::clock_gate_cell} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc place_gate {gate} {
  lassign [centroid [gated_registers $gate]] x y
  $gate setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $gate setPlacementStatus PLACED
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [iterm_name $iterm]
  }
  return $names
}

set group_pins(sram_west) [pin_names $sram_loads(west)]
set group_pins(sram_east) [pin_names $sram_loads(east)]
set engine_gates {}
foreach iterm $gate_loads {
  set gate [$iterm getInst]
  lappend engine_gates $gate
  place_gate $gate
  foreach load [net_loads [output_net $gate]] {
    if {[[[$load getInst] getMaster] getName] eq $clock_gate_cell} {
      place_gate [$load getInst]
    }
  }
}

# TRUNK
# From the west clock pad to one buffer at the core centre, which drives the
# branches.
lassign [clock_route $clk_net [net_loads $clk_net] $core_center_x $core_center_y clk_trunk] first spine
set spine_net [output_net $spine]

# BRANCHES
# Each group of sinks gets its own route from the spine: the ungated
# registers, each engine's clock gate, and the SRAM clock pins of each
# column. The tree builder then builds only below the branch ends, and the
# first buffer of each branch is where balancing adds delay.
set tree_nets {}
array set branch_head {}

# Ungated registers
# The ungated registers stand in three columns: beside the west SRAM column,
# along the spine, and beside the east SRAM column. One tree over all three
# put its far leaves 0.9 ns after its near ones (run 007), so each column
# gets its own branch: registers further than clock_column_offset from the
# core's centre line in x belong to the column on their side.
foreach iterm $register_loads {
  lassign [inst_center [$iterm getInst]] ix iy
  if {abs($ix - $core_center_x) > $clock_column_offset} {
    set side [expr {$ix < $core_center_x ? "west" : "east"}]
  } else {
    set side spine
  }
  lappend side_loads($side) $iterm
}
foreach side [lsort [array names side_loads]] {
  set group core_$side
  set group_pins($group) [pin_names $side_loads($side)]
  puts "clock group $group: [llength $side_loads($side)] registers"
  lassign [centroid $side_loads($side)] x y
  lassign [clock_route_to_tree $spine_net $side_loads($side) $x $y clk_$group] branch_head($group) tree_net
  lappend tree_nets $tree_net
}

foreach side {west east} {
  lassign [centroid $sram_loads($side)] x y
  lassign [clock_route_to_tree $spine_net $sram_loads($side) $x $y clk_sram_$side] branch_head(sram_$side) tree_net
  lappend tree_nets $tree_net
}

# ENGINES
# The tree builder splits each gate's output into a tree for the engine's
# registers and one for the handover gate, both rooted at the gate.
foreach gate $engine_gates {
  regexp {u_engine(\d+)} [$gate getName] -> engine
  lassign [inst_center $gate] x y
  set branch_head(engine$engine) [lindex [clock_route $spine_net [list [$gate findITerm CLK]] $x $y clk_engine$engine] 0]
  set engine_gate($engine) $gate
  set group_pins(engine${engine}_regs) [pin_names [gated_registers $gate]]
  lappend tree_nets [[output_net $gate] getName]
  foreach load [net_loads [output_net $gate]] {
    set handover [$load getInst]
    if {[[$handover getMaster] getName] eq $clock_gate_cell} {
      set group_pins(handover$engine) [pin_names [gated_registers $handover]]
      set handover_gate($engine) $handover
      lappend tree_nets [[output_net $handover] getName]
    }
  }
}

# BALANCE
# After the tree builder, delay is added at the head of each early branch,
# one buffer at a time, until the branch's mean register arrival at the slow
# corner is within the tolerance of the latest branch. The SRAM branches are
# set that way to the offset ahead of the register mean.
proc group_arrival {group} {
  set sum 0.0
  set count 0
  foreach name $::group_pins($group) {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at the sinks of $group"
  }
  expr {$sum / $count}
}

proc delay_branch {head} {
  if {[llength $head] == 2} {
    lassign $head inst pin
    set input [$inst findITerm $pin]
    set head $inst
  } else {
    set input [$head findITerm A]
  }
  lassign [inst_center $head] x y
  set name clk_delay_[incr ::clock_delay_count]
  clock_buffer [$input getNet] [list $input] $x $y $name $::clock_delay_buffer
  estimate_parasitics -placement
}

proc raise_branch {group head target} {
  for {set step 0} {$step < $::clock_delay_limit} {incr step} {
    if {[group_arrival $group] >= $target - $::clock_balance_tolerance} {
      return
    }
    delay_branch $head
  }
  puts "clock balance: $group stays at [format %.3f [group_arrival $group]] ns against [format %.3f $target] ns"
}

proc hang_inner_registers {} {
  set pin_group [dict create]
  set group_mean [dict create]
  foreach group [array names ::group_pins] {
    if {[string match sram* $group]} {
      continue
    }
    dict set group_mean $group [group_arrival $group]
    foreach name $::group_pins($group) {
      dict set pin_group $name $group
    }
  }
  # Found first, then buffered, so that each register is judged on the tree
  # as the builder left it.
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [catch {net_driver $net} driver]} {
      continue
    }
    if {![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set has_buffer 0
    set early [dict create]
    foreach iterm [net_loads $net] {
      set name [iterm_name $iterm]
      if {[dict exists $pin_group $name]} {
        set group [dict get $pin_group $name]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival < [dict get $group_mean $group] - $::clock_balance_tolerance} {
          dict lappend early $group $iterm
        }
      } elseif {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]] ||
                [string match {sg13g2_inv_*} [[[$iterm getInst] getMaster] getName]]} {
        set has_buffer 1
      }
    }
    if {$has_buffer} {
      dict for {group iterms} $early {
        lappend found [list $net $group $iterms]
      }
    }
  }
  set leaves {}
  foreach item $found {
    lassign $item net group iterms
    lassign [centroid $iterms] x y
    set leaf [clock_buffer $net $iterms $x $y clk_leaf_[incr ::clock_leaf_count] $::clock_delay_buffer]
    lappend leaves [list $leaf $group [pin_names $iterms]]
  }
  estimate_parasitics -placement
  foreach leaf $leaves {
    lassign $leaf inst group names
    set ::group_pins(leaf) $names
    raise_branch leaf $inst [group_arrival $group]
    puts [format "clock leaf %s: %d registers of %s at %.3f ns" [$inst getName] [llength $names] $group [group_arrival leaf]]
    unset ::group_pins(leaf)
  }
  puts "clock balance: [llength $leaves] leaf buffers for registers on inner tree nets"
}

proc balance_clock_tree {} {
  set ::clock_delay_count 0
  set ::clock_leaf_count 0

  # Gate outputs
  # The gate cell is weak, so a buffer beside each gate drives the trees
  # that the builder hung on its output.
  foreach gate [concat [array get ::engine_gate] [array get ::handover_gate]] {
    if {[string is integer $gate]} {
      continue
    }
    lassign [inst_center $gate] x y
    set net [output_net $gate]
    set ::gate_buffer([$gate getName]) [clock_buffer $net [net_loads $net] $x $y clk_gate_output]
  }
  estimate_parasitics -placement

  # Registers on inner tree nets
  # The tree builder hangs a few registers straight on a net that also feeds
  # further tree buffers, one level or more above the leaves. In this tree
  # on run 007's placement, taken to a final database, 23 registers sat
  # there, and the earliest came 0.19 ns before its neighbours' leaves: the
  # earliest three made the miss in spread. Each such register that is early against its group's mean
  # gets a leaf buffer, raised like a branch until it is within the
  # tolerance of that mean.
  hang_inner_registers

  # Handover registers against the rest of their engine
  # The engine's register tree is the load of the gate output that the tree
  # builder named clkbuf_regs.
  foreach group [array names ::group_pins handover*] {
    set engine [string range $group 8 end]
    set engine_group engine${engine}_regs
    set handover_mean [group_arrival $group]
    set engine_mean [group_arrival $engine_group]
    if {$handover_mean < $engine_mean} {
      raise_branch $group [list $::handover_gate($engine) CLK] $engine_mean
    } else {
      set root ""
      set gate_buffer $::gate_buffer([$::engine_gate($engine) getName])
      foreach load [net_loads [output_net $gate_buffer]] {
        if {[string match clkbuf_regs* [[$load getInst] getName]]} {
          set root [$load getInst]
        }
      }
      if {$root eq ""} {
        error "no register tree root behind [$::engine_gate($engine) getName]"
      }
      raise_branch $engine_group $root $handover_mean
    }
  }

  # Engines and ungated registers
  set latest 0.0
  foreach group [array names ::group_pins] {
    if {![string match sram* $group]} {
      set latest [expr {max($latest, [group_arrival $group])}]
    }
  }
  foreach engine {0 1 2 3} {
    raise_branch engine${engine}_regs $::branch_head(engine$engine) $latest
  }
  foreach group [array names ::group_pins core_*] {
    raise_branch $group $::branch_head($group) $latest
  }

  # SRAM columns
  set register_mean [register_arrival]
  foreach side {west east} {
    raise_branch sram_$side $::branch_head(sram_$side) [expr {$register_mean - $::sram_clock_offset}]
  }
  report_clock_groups
}

proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach group [array names ::group_pins] {
    if {![string match sram* $group]} {
      set size [llength $::group_pins($group)]
      set sum [expr {$sum + [group_arrival $group] * $size}]
      incr count $size
    }
  }
  expr {$sum / $count}
}

proc report_clock_groups {} {
  foreach group [lsort [array names ::group_pins]] {
    puts [format "clock group %-16s %5d sinks, mean arrival %.3f ns" $group [llength $::group_pins($group)] [group_arrival $group]]
  }
  if {[info exists ::clock_delay_count]} {
    puts "clock balance: $::clock_delay_count delay buffers"
  }
}
