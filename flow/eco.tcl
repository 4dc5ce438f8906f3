set reports $build/eco/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates

# parasitics of the routed wires
# The extraction is written once and read back for each corner. No estimate source is set, so
# the nets that the repair changes count as wire-free (EST-0027) until the final extraction, and
# the repair's slack is optimistic on them. An estimate from the placement ahead of the extraction
# would cover them, but the eco that carried one crashed the router at the end of its incremental
# global route (run 18).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $reports/routed.spef
}
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# what every net connects and where every cell stands, to find the wires that the repair breaks
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The kit draws each cell alike in every Vt, so a Vt swap leaves the wires as they are.
proc cell_state {inst} {
  set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list {*}[$inst getLocation] [$inst getOrient] $footprint]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# clock gates
# A gate whose flops lie far apart gives them a slow clock edge, over the specification's 60 ps
# at TT. Every gate whose flops see more than 60 ps at SS is swapped for the kit's strongest gate
# of the same function and pins (ICGx8DC), ahead of the repair, which then sees the new arrivals.
set clock_sink_slew 60.0
set gated 0
foreach gate [get_cells -filter "ref_name =~ ICGx4_*" *] {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $clock_sink_slew} {
    replace_cell $gate ICGx8DC_ASAP7_75t_R
    incr gated
  }
}
puts "eco: $gated clock gates swapped for ICGx8DC_ASAP7_75t_R"

global_route -start_incremental

# repair
# Slew and capacitance first, then setup at the slow corner with sizing, Vt and pin swaps only,
# then hold at both corners in both modes, as after the tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_after_tree -max_utilization $repair_max_utilisation \
  -skip_buffering -skip_gate_cloning -max_iterations $repair_iterations_after_tree -verbose

foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_constraints constraints/shift.sdc $reports/sdc_shift.log
  }
  repair_hold $eco_hold_margin
}
check_slvt_share

# legalise
# Every cell that the repair left in place and at its size is locked, so that only new and
# resized cells move. Without the lock the legaliser shifted 38,843 cells by a site or two, and
# the 68,197 nets on them left the router with over 300,000 violations in its first iteration.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute
# A net keeps its wires only if it joins the same pins as before and none of its cells moved,
# turned or changed size. The others lose their wires and are routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend moved $inst
  }
}
set stale [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set stale [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set stale $name $net
  }
}
set wires 0
foreach net [dict values $stale] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [llength $moved] cells changed, [dict size $stale] nets to route again, $wires wires removed"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $reports/antennas.txt

# checks
connect_supplies
check_supplies
check_macros

save_stage eco
