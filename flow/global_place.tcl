source [file dirname [info script]]/common.tcl
load_stage pdn
set block [ord::get_db_block]
set reports $build/global_place/reports
file mkdir $reports

read_constraints constraints/func.sdc $reports/sdc_func.log
set_parasitic_estimates

# SLVT cells are kept for timing repair after the clock tree
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# global placement
# Placement is driven by wire length and routability only. The timing-driven mode rebuffers
# the whole netlist at each of its iterations, which at this size takes over an hour.
global_placement -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs held by case analysis, so scan_en gets its buffer apart.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer

# high fan-out trees
# The design repair strings its buffers along the Steiner tree of a net with hundreds of loads,
# such as a slice's synchronous reset, and gave chains of up to 17 buffers. Such a net first gets
# a tree by location, each buffer driving one compact group of loads.
set clock_nets [lmap source [get_property [get_clocks *] sources] { get_full_name $source }]
set fanout_buffers 0
set wide {}
foreach net [$block getNets] {
  if {[$net getName] in $clock_nets || [$net getName] eq "scan_en" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] > $fanout_tree_min} {
    lappend wide $net
  }
}
set master [[ord::get_db] findMaster $fanout_tree_buffer]
foreach net $wide {
  incr fanout_buffers [build_fanout_tree $net $fanout_tree_group $master fanout_tree]
}
puts "fan-out trees on [llength $wide] nets, $fanout_buffers buffers"

# macro pin fan-out
# A net into many pins of one macro, such as a bank's write mask, gets one strong buffer beside
# the pins. The repair would otherwise string its buffers along the pin edge one pin apart,
# which costs about 1 ns on the masks.
set macro_fanout 8
set macro_loads {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [get_full_name $net] ni $clock_nets} {
    dict lappend macro_loads [get_full_name $net] $pin
  }
}
dict for {net pins} $macro_loads {
  if {[llength $pins] < $macro_fanout} continue
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [um [expr {$x / [llength $pins]}]] [um [expr {$y / [llength $pins]}]]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $location -buffer_name macro_fanout -net_name macro_fanout_net
}

# design repair
repair_design -slew_margin 10 -cap_margin 10 -verbose

# scan enable tree
# The repair passes over nets held by case analysis, and scan_en is held in both modes, so its
# tree is built with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_R/H

# checks
connect_supplies
check_supplies
check_macros

save_stage global_place
report_design_area
