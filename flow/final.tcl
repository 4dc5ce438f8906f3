source [file dirname [info script]]/common.tcl
load_stage eco
set block [ord::get_db_block]
set reports $build/final/reports
file mkdir $reports

# fill
# Filler cells carry only the rails, so they go in after routing. Decap cells are left out,
# because their M1 could break spacing to the routed wires.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

# net names
# A Verilog module has one name space for nets and instances, and the flow's own buffers were
# given the same name as the net they drive (fanout_tree_N, macro_fanoutN). Such a net takes a
# _net suffix, so that the written netlist can be read back.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

save_stage final
write_verilog $build/final/$design.v
