source [file dirname [info script]]/common.tcl
load_stage eco $repair_corners
set block [ord::get_db_block]
set reports $build/final/reports
file mkdir $reports
source [file dirname [info script]]/eco_route.tcl

# markers left by the eco's route
# After the router stops on a pin without an access point, later passes in the same session can
# keep reporting markers against wires that are no longer in the database (run 31: 3,031 markers on
# 1,679 nets in each of four passes, whose wires each pass removed). A route in a session of its
# own judges the saved eco, and must end without a marker.
lassign [marker_nets $build/eco/reports/drc.rpt] eco_markers eco_marker_nets
if {$eco_markers} {
  file mkdir $reports/eco_route
  puts "final: the eco's route left $eco_markers markers on [dict size $eco_marker_nets] nets"
  set markers [eco_detailed_route $reports/eco_route 4]
  if {$markers} {
    fail "final: $markers routing markers are left on the eco"
  }
}

# setup on the routed eco
# The eco's repair judged the changed nets by their placement, and its last route passes rerouted
# kept nets as well. The routed block is extracted, and cells on paths under the eco's setup margin
# are swapped to a faster Vt, which changes no wire. The extraction runs in a session of its own
# (flow/extract.tcl), since it rewrites the wires of the database that it reads.
read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates
estimate_parasitics -placement
proc read_routed {stage spef} {
  global env repair_corners
  set env(SPEF) $spef
  set env(STAGE) $stage
  file delete $spef
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [file dirname [info script]]/extract.tcl \
    >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    fail "the extraction wrote no $spef"
  }
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
}
read_routed eco $reports/routed.spef
puts "routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold and slew on the routed eco (flow/bcw_fix.tcl): a repair of the nets in a miss, routed
# again and extracted again
source [file dirname [info script]]/eco_vt.tcl
source [file dirname [info script]]/bcw_fix.tcl
set fix_hold_margin 5
set fix_electrical_margin 20
# A round that leaves hold under 0 or a net over a limit on the new extraction is followed by
# another, up to three.
set spef $reports/routed.spef
for {set round 1} {$round <= 3} {incr round} {
  if {![fix_routed_eco $reports $spef $fix_hold_margin $fix_electrical_margin]} break
  save_stage fix
  set spef $reports/routed_fix_$round.spef
  read_routed fix $spef
  puts "routed after fix round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_check_types -max_slew -max_capacitance -violators
puts "Vt swaps after routing: [swap_vt_on_paths $eco_setup_margin 8]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -digits 2 -format end > $reports/worst_routed.txt
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -digits 2 -format end > $reports/worst_hold_routed.txt
check_slvt_share

# fill and net names, as in release 1.3's final stage, whose script stays as it is
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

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
