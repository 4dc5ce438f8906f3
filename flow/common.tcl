set design $::env(DESIGN)
set engines $::env(ENGINES)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/config.tcl

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# libraries
# With one corner the session has no corner names. With several, each corner gets its own
# Liberty, and the macros' typical views stand in at every corner.
proc read_libraries {{corners SS}} {
  global platform macro_masters
  suppress_message STA 1212
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
        read_liberty {*}$scope $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
  }
}

# Clock wires are estimated as the mean of M5 and M6, where the tree is routed, in place of the
# platform's far more resistive default.
proc set_parasitic_estimates {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock -layers $clock_layers
}

proc load_stage {stage {corners SS}} {
  global build design
  read_libraries $corners
  read_db $build/$stage/$design.odb
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# fan-out trees by location
# The loads are halved along the longer side of their extent until a group holds at most size,
# each group gets a buffer at its centre, and the buffers' own inputs are grouped the same way.
proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { concat $iterm [lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {net size master prefix} {
  global block tree_buffers
  if {![info exists tree_buffers($prefix)]} {
    set tree_buffers($prefix) 0
  }
  set count 0
  while {1} {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $loads] <= $size} break
    foreach group [split_groups $loads $size] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set name ${prefix}_[incr tree_buffers($prefix)]
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  return $count
}

# routing layers and their global-route adjustments, shared by the global route and the eco
proc set_route_layers {} {
  global signal_layers clock_route_layers route_adjustment route_layer_adjustments
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# constraints
# Every warning from the timer while the SDC is read fails the flow, so that a name that
# matches nothing never passes silently.
proc read_constraints {sdc log} {
  tee -file $log -quiet [list read_sdc $sdc]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
  if {[llength $problems]} {
    puts [join $problems \n]
    fail "$sdc: [llength $problems] warnings while reading the constraints"
  }
}

# Nothing may be left untimed. A port or endpoint that only a set_max_delay bounds counts as
# timed, and a scan input that no chain reaches yet is left to the stitching stage.
proc check_constraints {mode report} {
  set problems {}
  foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} multiple_clock {0 0 1 0 0 0 0}
                        no_clock {0 0 0 1 0 0 0} endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated_clock {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach label [lrange $finding 1 end] {
        if {$kind eq "endpoint" && [unstitched $label]} continue
        if {$kind in {endpoint input_delay} && [bounded $label]} continue
        lappend problems "$kind $label"
      }
    }
  }
  set handle [open $report w]
  puts $handle [join $problems \n]
  close $handle
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    fail "$mode: [llength $problems] unconstrained items, see $report"
  }
}

proc unstitched {label} {
  set pin [get_pins -quiet $label]
  if {![llength $pin] || [get_property $pin lib_pin_name] ne "SI"} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [$iterm getNet] eq "NULL"}]
}

proc bounded {label} {
  set pin [get_pins -quiet $label]
  if {[llength $pin]} {
    set ends [find_timing_paths -to $pin -path_delay max]
  } else {
    set ends [find_timing_paths -from [get_ports $label] -path_delay max]
  }
  foreach end $ends {
    if {[$end is_path_delay]} {
      return 1
    }
  }
  return 0
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Every macro lies in the core, with its pins on the M4 tracks, in R0 or MY, apart from the others, and
# flush with the core edge or far enough from it and from its neighbours that the rows
# between keep their taps.
proc check_macros {} {
  global row_min_width row_halo_x macro_y_grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $macro_y_grid]
  set row_gap [dbu [expr {$row_min_width + 2 * $row_halo_x}]]
  set problems {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {[$box yMin] % $grid} {
      lappend problems "$name has its pins off the M4 tracks"
    }
    foreach {gap edge} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east] {
      if {$gap != 0 && $gap < $row_gap} {
        lappend problems "$name is [um $gap] um from the $edge core edge"
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$next yMin] >= [$box yMax] || [$next yMax] <= [$box yMin]} continue
      if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} {
        lappend problems "$name overlaps [$other getName]"
      } elseif {[$next xMin] >= [$box xMax]} {
        set gap [expr {[$next xMin] - [$box xMax]}]
        if {$gap != 0 && $gap < $row_gap} {
          lappend problems "$name is [um $gap] um from [$other getName]"
        }
      }
    }
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    fail "[llength $problems] macro placement problems"
  }
}

# pins lie on the left edge in R0, so they face west in R0 and east in MY
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

# A placement blockage on each pin side keeps logic clear of the pins. It is soft, because the
# rows run on to the macro halo and their end caps and taps stand inside it.
proc block_pin_sides {} {
  global pin_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    if {[pin_side $inst] eq "west"} {
      set x1 [expr {max([$core xMin], [$box xMin] - [dbu $pin_halo])}]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [expr {min([$core xMax], [$box xMax] + [dbu $pin_halo])}]
    }
    if {$x2 > $x1} {
      set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
      $blockage setSoft
    }
  }
}

# supplies
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    fail "[llength $open] supply pins are not on a supply net"
  }
}

# SLVT share of all logic cells; taps, end caps and fill are not counted
proc check_slvt_share {} {
  global slvt_share_max
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  set share [expr {100.0 * $fast / $cells}]
  puts [format "SLVT cells %d of %d (%.1f%%)" $fast $cells $share]
  if {$share > $slvt_share_max} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_share_max]
  }
}

# hold repair
# The repair stops with RSZ-0060 once its buffer budget is spent. The flow goes on with the
# misses that are left, which the timing reports and sign-off then show.
proc repair_hold {margin} {
  global hold_buffer_percent repair_max_utilisation
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent \
                -max_utilization $repair_max_utilisation} message]} {
    if {![string match *RSZ-0060* $message]} {
      fail $message
    }
    puts "FLOW-WARNING: hold repair stopped at its buffer budget, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  }
}

# clocks after the tree
# The constraints are read with the tree built, so that the port budgets follow its mean arrival.
proc read_clocked_constraints {mode log} {
  read_clocked_constraints_file constraints/$mode.sdc $log
}

proc read_clocked_constraints_file {sdc log} {
  set ::clock_tree_built 1
  read_constraints $sdc $log
  set_propagated_clock [all_clocks]
}
