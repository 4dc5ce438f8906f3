source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
set reports $build/floorplan/reports
file mkdir $reports

# netlist
read_libraries
read_verilog $build/synth/$design.v
link_design $design
set_dont_use $dont_use
set block [ord::get_db_block]

# The buffer trees from synthesis take no account of placement, and the repair after global
# placement builds them again.
remove_buffers

# scan flops
puts "scan flops: [replace_scan_flops]"
check_clock_gates
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# core outline
# The outline was fixed at RTL freeze from the synthesised area then, 54.10% of the core for the
# standard cells with scan flops plus the macros at 5 : 1, and it no longer follows the netlist.
set cell_area [standard_cell_area]
set macro_area 0.0
foreach inst [block_instances] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilisation %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
source [file dirname [info script]]/macros.tcl
check_macros

# rows and taps
# Row pieces shorter than the minimum width beside a macro would get no tap, so they are removed.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width
block_pin_sides

# pins
source [file dirname [info script]]/pins.tcl

save_stage floorplan
report_design_area
