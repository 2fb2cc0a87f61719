source [file dirname [info script]]/settings.tcl
source $flow_dir/load_kit.tcl
file mkdir $report_dir

read_verilog $build_dir/1_synth.v
link_design $design_top

# DIE AND CORE
# The core corner sits on the site and row grids, which keeps it on both
# track grids too. Its width is whole sites and its height whole rows.
set core_margin [expr {($die_size - $core_size) / 2.0}]
set core_x [expr {round($core_margin / $site_width) * $site_width}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]
set core_width [expr {floor($core_size / $site_width) * $site_width}]
set core_height [expr {round($core_size / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
set io_offset [expr {$seal_ring_offset + $bondpad_size}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# Pads are found by the end of their instance name, wherever the RTL puts them.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    regexp {u_pad_[A-Za-z0-9_]+$} $name name
    dict set pads $name [$inst getName]
  }
}

# Slots are spread evenly along each side, so every supply pad has a filler
# on both sides. The kit's supply pads break its rules where they abut
# another pad. The lists run from the north end on the west and east sides,
# while the rows run from the south end.
set row_start [expr {$io_offset + $pad_depth}]
set row_length [expr {$die_size - 2 * $row_start}]
set pad_width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set placed {}
foreach side {north east south west} {
  set count [llength $pad_order($side)]
  set pitch [expr {$row_length / $count}]
  if {$pitch < $pad_width + 1.0} {
    error "$count pads do not fit on the $side side"
  }
  set slot 0
  foreach entry $pad_order($side) {
    if {![dict exists $pads u_pad_$entry]} {
      error "no pad instance u_pad_$entry for the $side side"
    }
    set offset [expr {round(($slot + 0.5) * $pitch - $pad_width / 2.0)}]
    if {$side in {west east}} {
      set offset [expr {$row_length - $offset - $pad_width}]
    }
    place_pad -row IO_[string toupper $side] -location [expr {$row_start + $offset}] [dict get $pads u_pad_$entry]
    lappend placed u_pad_$entry
    incr slot
  }
}
set unplaced [lsort [lmap name [dict keys $pads] {expr {$name in $placed ? [continue] : $name}}]]
if {[llength $unplaced]} {
  error "pads without a side: $unplaced"
}

place_corners $io_corner_cell
foreach side {north east south west} {
  place_io_fill -row IO_[string toupper $side] {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bondpad_master -offset [list [expr {($pad_width - $bondpad_size) / 2.0}] -$bondpad_size] [dict values $pads]
remove_io_rows
place_io_terminals */pad

# The port shapes go on Metal5, the highest signal layer, where the bond pad
# and the pad cell's pin also have metal. On TopMetal2 they would count as
# signal wiring on a supply layer.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    $moved setPlacementStatus FIRM
    foreach rect $boxes {
      odb::dbBox_create $moved $port_layer {*}$rect
    }
  }
}

write_db $build_dir/2_1_pads.odb

# MACROS, KEEP-OUT, CHANNELS AND REGIONS
exec openroad -python -exit $flow_dir/floorplan.py >@ stdout 2>@ stderr
