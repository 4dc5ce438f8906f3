set reports $build/eco/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates

# rounds
# A round extracts the routed wires, repairs what misses and routes the changed nets again in
# this session. Nets that a repair changes are estimated from their global routes until the next
# extraction, and in run 17 one round ended at +0.02 ps of setup and +8 ps of hold in that
# estimate and at -23.7 ps and -3.0 ps once extracted. A second round repairs what the routing
# of the first took back, on the extraction of the first round's wires. The setup margin of
# 10 ps covers part of that loss, and the rounds stop once the extracted block meets timing and
# the clock slew limit.
set eco_rounds 2
set eco_setup_margin 10.0
# The specification's clock slew limit is 60 ps at TT. Only SS and FF are loaded here, and the
# slow edges of run 17 read 95.4 ps at SS for 81.4 ps at TT, so 60 ps at SS leaves margin.
set clock_sink_slew 60.0

# The repair estimates each net that it changes from the estimate source in force, and with none
# it takes the nets as wire-free (EST-0027). So every net is first estimated from its placement,
# and the extraction then replaces the estimate on every routed net. An edit outside the repair
# leaves the estimate stale, which stops the next repair (EST-0104), so it is read again after one.
proc read_round {round} {
  global reports repair_corners
  estimate_parasitics -placement
  foreach corner $repair_corners {
    read_spef -corner $corner $reports/routed_$round.spef
  }
}

proc extract_round {round} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/routed_$round.spef
  read_round $round
}

# worst setup slack of func and worst hold slack of both modes, in ps; func is read again last
proc mode_slacks {round} {
  global reports
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco round %d func: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $round $setup $hold \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  read_clocked_constraints_file constraints/shift.sdc $reports/sdc_shift_$round.log
  set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco round %d shift: hold %.1f ps" $round $shift_hold]
  read_clocked_constraints func $reports/sdc_func_$round.log
  return [list $setup [expr {min($hold, $shift_hold)}]]
}

# clock sinks over the slew limit, by the instance that drives them
proc slow_clock_drivers {} {
  global clock_sink_slew
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_sink_slew} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  return $drivers
}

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

for {set round 1} {1} {incr round} {
  extract_round $round
  lassign [mode_slacks $round] setup hold
  set slow [slow_clock_drivers]
  set slow_pins [llength [concat {*}[dict values $slow]]]
  set swappable [llength [lsearch -all [lmap name [dict keys $slow] { get_property [get_cells $name] ref_name }] ICGx4_*]]
  puts "eco round $round: $slow_pins clock pins over $clock_sink_slew ps at SS behind [dict size $slow] drivers, $swappable of them ICGx4"
  if {$setup >= 0.0 && $hold >= 0.0 && $swappable == 0} {
    puts "eco round $round: the extracted block meets timing, with $slow_pins slow clock pins left"
    break
  }
  if {$round > $eco_rounds} {
    puts "FLOW-WARNING: eco rounds spent with setup [format %.1f $setup] ps, hold [format %.1f $hold] ps and $slow_pins slow clock pins"
    break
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
  # A gate whose flops see a slow edge is swapped for the kit's strongest gate of the same
  # function and pins (ICGx8DC), ahead of the repair, which then sees the new arrivals. Splitting
  # an ICGx8DC gate by location crashed the router's pin access for the changed cells at the end
  # of the incremental global route (run 18), so a slow ICGx8DC gate is only reported.
  set gated 0
  dict for {name pins} $slow {
    set master [get_property [get_cells $name] ref_name]
    if {[string match ICGx4_* $master]} {
      replace_cell [get_cells $name] ICGx8DC_ASAP7_75t_R
      incr gated
    } else {
      puts "FLOW-WARNING: eco leaves $name ($master) with [llength $pins] slow clock pins"
    }
  }
  puts "eco round $round: $gated clock gates swapped for ICGx8DC_ASAP7_75t_R"
  if {$gated > 0} {
    read_round $round
  }

  global_route -start_incremental

  # repair
  # Slew and capacitance first, then setup at the slow corner with sizing, Vt and pin swaps only,
  # then hold at both corners in both modes, as after the tree.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_after_tree -max_utilization $repair_max_utilisation \
    -skip_buffering -skip_gate_cloning -max_iterations $repair_iterations_after_tree -verbose

  # The hold repair stops with RSZ-0060 once its buffer budget is spent, and the flow goes on with
  # the misses that are left.
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_clocked_constraints_file constraints/shift.sdc $reports/sdc_shift_repair_$round.log
    }
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20 \
                  -max_utilization $repair_max_utilisation} message]} {
      if {![string match *RSZ-0060* $message]} {
        fail $message
      }
      puts "FLOW-WARNING: $mode hold repair stopped at its buffer budget"
    }
  }
  read_clocked_constraints func $reports/sdc_func_repair_$round.log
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
  puts "eco round $round: [llength $moved] cells changed, [dict size $stale] nets to route again, $wires wires removed"
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  detailed_route -output_drc $reports/drc_$round.rpt -droute_end_iter $route_end_iteration -verbose 1
  write_db $build/eco/round_$round.odb
}
check_antennas -report_file $reports/antennas.txt

# checks
connect_supplies
check_supplies
check_macros

save_stage eco
