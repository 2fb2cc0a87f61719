source [file dirname [info script]]/settings.tcl
read_db $build_dir/3_scan.odb
source $flow_dir/load_kit.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring takes its supply straight from the VDD and VSS pads. TopMetal2
# lines wider than 5 um keep 5 um to their neighbours wherever they run side
# by side, in the ring and in the strap pairs alike.
# The followpins stop at the core edge. Tied to the ring, each one carried
# about 0.3 mA from the ring to the outermost TopMetal1 strap and went over
# the Metal1 current limit. The ring now reaches the core through TopMetal2
# alone, so its straps are twice as dense as the TopMetal1 ones, and the
# offset keeps the top pair inside the core.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_tm2_width -spacing $strap_tm2_spacing \
  -pitch $strap_tm2_pitch -offset $strap_tm2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins stand upright on Metal4, which the core grid never
# reaches. Metal5 stripes cross them and rise to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/4_pdn.odb
