source [file dirname [info script]]/common.tcl
load_stage floorplan
set reports $build/pdn/reports
file mkdir $reports

connect_supplies
check_supplies

# grid
# Every via joins two straps of adjacent layers that cross. A stack from M5 to M8 leaves an M6
# pad as tall as the M8 strap, over the deck's 0.64 um limit, so M6 and M7 carry straps of their
# own. The 0.288 um straps on both take the kit's bar vias to M5 and from M6 to M7. M8 and M9
# carry no signals, so they are laid dense, and every SRAM, even a 6 um tall one, has M8 straps
# of both nets across it.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the V6 and V7 cuts need 45 nm of space, and V8 57 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes across each macro
# Each SRAM draws several milliwatts through its pins, so it gets its own dense M5 to M7 straps,
# joined to the core grid's M8 straps that cross it. The M5 straps stay clear of the pin edge.
# The halo is taller than the rows' so that the halos of the two stacked 64x28 SRAMs meet.
# pdngen otherwise trims a core M6 strap that falls in the gap between them to a sliver.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $row_halo_x $macro_grid_halo_y $row_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid macros -layer M6 -width $m6_width -spacing [expr {$macro_m6_pitch / 2 - $m6_width}] -pitch $macro_m6_pitch -offset [expr {$macro_m6_pitch / 4}]
add_pdn_stripe -grid macros -layer M7 -width $m7_width -spacing [expr {$macro_m7_pitch / 2 - $m7_width}] -pitch $macro_m7_pitch -offset $macro_m7_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

# checks
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

save_stage pdn
