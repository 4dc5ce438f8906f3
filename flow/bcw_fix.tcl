# last repair of the routed eco
# Sourced by flow/bcw_final.tcl once the routed eco's extraction is read. The eco's repair judged
# the nets that it changed by their placement; on their routes, hold and slew may still miss. In
# run 27 the extraction of the routed eco missed hold by up to 20.0 ps at FF on 36 scan inputs of
# new flops, behind new gate copies on a clock branch that the eco had loaded with them, and the
# slew limit on 8 enable pins of gate copies at SS (worst 355 ps against 320 ps), where the eco's
# estimate had met both.
#
# This repair sees the routed parasitics. Only the nets in a miss may change: a hold miss takes
# hold buffers on the net into its endpoint, and a net over the slew or capacitance limit is
# repaired to that limit less a margin. Every cell already in the block keeps its place and master, and every
# other net its wires. The new cells are legalised with every other cell locked, the changed nets
# are routed again, and the block is saved as stage fix for its own extraction.

proc fix_footprints {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

proc fix_restore {block before label} {
  set restored 0
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 3] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $state 3]]
      incr restored
    }
  }
  puts "fix: $restored cells given their master back after $label"
  return $restored
}

proc fix_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# nets into the endpoints of paths under margin ps of hold, in the constraints now read
proc fix_hold_nets {margin} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin * 1e-12}]] {
    set net [sta::sta_to_db_net [get_nets -of_objects [$path_end pin]]]
    dict set nets [$net getName] $net
  }
  return $nets
}

# nets of the pins over the slew or capacitance limit at any corner, read from the violator report
proc fix_electrical_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line whole name]} {
      fail "fix: unread line in $report: $line"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    dict set nets [$net getName] $net
  }
  close $handle
  return $nets
}

proc fix_routed_eco {reports spef margin_hold margin_electrical} {
  global repair_corners
  set block [ord::get_db_block]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold [expr {$worst_hold < 0 ? [fix_hold_nets $margin_hold] : [dict create]}]
  set electrical [fix_electrical_nets $reports/fix_electrical.rpt]
  puts "fix: worst hold [format %.1f $worst_hold] ps, [dict size $hold] nets into endpoints under $margin_hold ps of hold,\
    [dict size $electrical] nets over the slew or capacitance limit"
  if {![dict size $hold] && ![dict size $electrical]} {
    return 0
  }
  # the state before, with the fill taken out. The final stage fills the rows again: fill put back
  # here is unknown to the placer's grid, which the legaliser below has built in this session, and
  # in run 29 the final stage's fill overlapped it 448,690 times and stopped at its check.
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  # The driver of a net over a limit first moves to its fastest Vt, which keeps its footprint and
  # its place; a start cell may change in no other way. In run 28 the design repair could not
  # bring the enable net of an INVx1 start cell under the limit with that cell's size kept.
  set swapped 0
  foreach net [dict values $electrical] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set fastest $master
      while {[set next [faster_vt $fastest]] ne ""} {
        set fastest $next
      }
      if {$fastest ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $fastest]
        incr swapped
      }
    }
  }
  puts "fix: $swapped drivers of nets over a limit moved to their fastest Vt"
  set before [fix_footprints $block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [fix_pins_of $net]
  }
  set_route_layers
  global_route -start_incremental
  # The fill's removal and the Vt moves leave the estimator's state invalid (EST-0104 in the
  # repair), so the estimate and the routed extraction are read again.
  estimate_parasitics -placement
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
  set electrical [fix_electrical_nets $reports/fix_electrical_vt.rpt]
  puts "fix: [dict size $electrical] nets over the slew or capacitance limit after the Vt moves"

  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $electrical [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin_electrical -cap_margin $margin_electrical
  set_case_analysis 0 [get_ports scan_en]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # A cell of before that the repair resized gets its master back, and the estimate and the
  # extraction are read again (EST-0104 otherwise). Held cells would stop the repair from
  # buffering their nets (RSZ-3006).
  if {[fix_restore $block $before "the design repair"]} {
    estimate_parasitics -placement
    foreach corner $repair_corners {
      read_spef -corner $corner $spef
    }
  }

  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $hold [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  foreach mode {func shift} {
    read_clocked_constraints $mode $reports/fix_sdc_$mode.log
    repair_hold $margin_hold
  }
  read_clocked_constraints func $reports/fix_sdc_func_after.log
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  fix_restore $block $before "the hold repair"
  puts "fix: after the repairs"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators

  # every cell of before keeps its master; new cells are legalised around locked ones
  set new {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new $inst
      dpl::set_padding_inst $inst 1 1
    } else {
      if {[lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} {
        fail "fix: $name changed its master"
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "fix: $name was removed"
    }
    if {[lrange $state 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {$moved} {
    fail "fix: $moved cells moved"
  }
  puts "fix: [llength $new] cells added, no cell moved"

  # nets that join other pins lose their wires and are routed again
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [fix_pins_of $net]} {
      dict set changed $name $net
    }
  }
  puts "fix: [dict size $changed] nets to route, [remove_wires $changed] wires removed"
  global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
  if {[dict size $changed]} {
    set markers [eco_detailed_route $reports 4]
    if {$markers} {
      fail "fix: $markers routing markers are left"
    }
  }

  puts "fix: [llength $fill] fill cells left out for the final stage's fill"
  return [expr {[llength $new] + $swapped}]
}
