source [file dirname [info script]]/common.tcl
read_libraries $repair_corners
read_db $::env(RELEASE_DB)
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/eco/reports
file mkdir $reports $build/scan/reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates
set_route_layers

# released state
# Every cell of the released block is a start cell. It keeps its place and footprint, so a
# repair may only swap its Vt. A net keeps its wires only while it joins the same pins.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Fill is taken out for the new cells and put back where it still fits, so that only fill cells
# on new cells' sites are lost.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [footprint $inst] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [pins_of $net]
}
puts "eco: [dict size $start_cells] start cells, [dict size $start_nets] nets"

global_route -start_incremental

# patch
set eco_registers {}
set eco_rewired {}
set eco_cells {}
set eco_gates {}
set eco_ties {}
source $::env(ECO_PLAN)
puts "eco plan: [llength $eco_registers] new registers, [llength $eco_rewired] changed, [llength $eco_cells] cone cells,\
  [llength $eco_gates] new gates, [llength $eco_ties] ties"

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}

proc new_inst {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  return [odb::dbInst_create $block [master_of $master] $name]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port drives its buffer, sometimes behind a hold buffer, and the logic hangs on the
# last buffer's output, where the copied cone joins it too.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc resolve {ref} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    net { return [net_named [lindex $ref 1]] }
    flop {
      set inst [$block findInst [lindex $ref 1]]
      if {$inst eq "NULL"} {
        fail "released register [lindex $ref 1] is missing"
      }
      return [output_net $inst QN]
    }
    port { return [port_net [lindex $ref 1]] }
    macro {
      set inst [$block findInst [lindex $ref 1]]
      if {$inst eq "NULL"} {
        fail "macro [lindex $ref 1] is missing"
      }
      return [output_net $inst [lindex $ref 2]]
    }
    tie { return [output_net [$block findInst [lindex $ref 1]] H] }
  }
  fail "unknown reference $ref"
}

set new_insts {}
foreach tie $eco_ties {
  lassign $tie name master
  set inst [new_inst $master $name]
  set pin [expr {[string match TIEHI* $master] ? "H" : "L"}]
  [$inst findITerm $pin] connect [net_named ${name}_net]
  lappend new_insts $inst
}
proc resolve_tie {ref} {
  if {[lindex $ref 0] eq "tie"} {
    set inst [[ord::get_db_block] findInst [lindex $ref 1]]
    set pin [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]
    return [[$inst findITerm $pin] getNet]
  }
  return [resolve $ref]
}

# new registers get the scan twin of their flop
set twins [dict create {*}$scan_flops]
set scan_enable [$block findNet scan_en]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master data output clock
  set inst [new_inst [dict get $twins $master] $name]
  [$inst findITerm QN] connect [resolve $output]
  lappend new_registers $inst
  lappend new_insts $inst
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [new_inst $master $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [resolve_tie $ref]
  }
  lappend new_insts $inst
}
foreach register $eco_registers {
  lassign $register name master data output clock
  [[$block findInst $name] findITerm D] connect [resolve_tie $data]
}

# changed registers take their new cone; the old one is swept below
set released_data {}
foreach register $eco_rewired {
  lassign $register name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "changed register $name is missing"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve_tie $data]
  lappend released_data $old
}

# dead logic
# Cells whose outputs no longer reach a load are removed, back through their inputs. Registers,
# clock gates, macros and cells of the physical rows are never removed.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name] || [string match TAP* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set candidates $released_data
while {[llength $candidates]} {
  set candidates [lassign $candidates net]
  if {[llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend inputs $input_net
    }
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend candidates {*}$inputs
}
puts "eco: [llength $removed] dead cells removed"
set handle [open $reports/removed.txt w]
puts $handle [join $removed \n]
close $handle

# first places
# Each new cell starts at the mean of the pins that it joins, on cells already placed, and the
# legaliser then finds it a free site. Start cells are locked while it runs.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$found ? [list $x $y] : {}}]
}

proc place_new {insts} {
  set placed [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    set left {}
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed $other_inst]} continue
          set point [pin_point $other]
          if {[llength $point]} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        lappend left $inst
        continue
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
    if {![llength $left]} break
    set insts $left
  }
  if {[llength $left]} {
    fail "[llength $left] new cells join no placed cell"
  }
}

# A new cell keeps a site free on either side. The router picks pin access for rows of abutting
# cells together, and a new cell beside a start cell left a rerouted pin of that cell without
# an access point (DRT-1231).
proc legalise_new {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      dpl::set_padding_inst $inst 1 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A new register with older bits on its clock gate starts on one of those bits, so that its gate
# copy stands beside the released gate, close to that gate's clock branch and enable. Placed by
# its connections, the copies of one run ended up to 100 ps late at FF behind a long clock wire.
set loose {}
foreach register $eco_registers {
  lassign $register name master data output clock
  set inst [$block findInst $name]
  if {[lindex $clock 0] eq "beside"} {
    set sibling [[$block findInst [lindex $clock 1]] getBBox]
    $inst setLocation [$sibling xMin] [$sibling yMin]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend loose $inst
  }
}
place_new $loose
legalise_new

# clock gate copies
# A new register joins a copy of the released gate that clocks the older bits of its register,
# by the tree's own rule: at most clock_gate_flops flops within clock_gate_span, the copy at
# their centre with the released gate's clock, enable and test enable. Free registers get leaf
# buffers by the leaf rule, fed from the branch of the nearest leaf buffer.
proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc groups_of {insts limit span} {
  set sinks [lmap inst $insts { concat [list $inst] [lmap value [centre_of [list $inst]] { um $value }] }]
  return [lmap group [local_groups $sinks $limit $span] { lmap sink $group { lindex $sink 0 } }]
}

# halves along the longer side until every group holds at most limit sinks within span
proc local_groups {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [local_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [local_groups [lrange $sorted $half end] $limit $span]]
}

proc nearest {inst candidates} {
  lassign [centre_of [list $inst]] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    set box [$other getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set released_gates {}
set released_leaves {}
set released_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend released_gates $inst
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    lappend released_leaves $inst
  } elseif {[string match SDFH* $master] && [dict exists $start_cells [$inst getName]]} {
    lappend released_flops $inst
  }
}

set clock_groups [dict create]
set new_gate_nets [dict create]
foreach gate $eco_gates {
  lassign $gate name master enable
  dict set new_gate_nets $name [resolve_tie $enable]
}
foreach register $eco_registers {
  lassign $register name master data output clock
  set inst [$block findInst $name]
  switch [lindex $clock 0] {
    beside {
      set driver [[[[$block findInst [lindex $clock 1]] findITerm CLK] getNet] getFirstOutput]
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        fail "register [lindex $clock 1] is not behind a clock gate"
      }
      dict lappend clock_groups [list gate [$gate getName]] $inst
    }
    gate { dict lappend clock_groups [list new [lindex $clock 1]] $inst }
    free { dict lappend clock_groups [list leaf] $inst }
  }
}

set new_clock_cells {}
set copies 0
dict for {key insts} $clock_groups {
  lassign $key kind name
  if {$kind eq "leaf"} {
    set index 0
    foreach group [groups_of $insts $clock_leaf_flops $clock_leaf_span] {
      set leaf [new_inst $clock_leaf_buffer "clock_leaf_eco_[incr index]"]
      set feed [nearest [lindex $group 0] $released_leaves]
      [$leaf findITerm A] connect [[$feed findITerm A] getNet]
      set net [net_named "[$leaf getName]_net"]
      $net setSigType CLOCK
      [$leaf findITerm Y] connect $net
      foreach inst $group {
        [$inst findITerm CLK] connect $net
      }
      $leaf setLocation {*}[centre_of $group]
      $leaf setPlacementStatus PLACED
      lappend new_clock_cells $leaf
    }
    continue
  }
  if {$kind eq "gate"} {
    # The copy hangs on the clock branch of the released gate copy that clocks the register's
    # older bits, beside which it stands. Fed from the branch of the gate that the copies came
    # from, which may stand elsewhere on the die, run 25's copies were 76 ps late at FF.
    set original [$block findInst $name]
    set clock_net [[$original findITerm CLK] getNet]
    set enable_net [[$original findITerm ENA] getNet]
    set test_net [[$original findITerm SE] getNet]
  } else {
    set feed [nearest [lindex $insts 0] $released_gates]
    set clock_net [[$feed findITerm CLK] getNet]
    set enable_net [dict get $new_gate_nets $name]
    set test_net [[$feed findITerm SE] getNet]
  }
  set index 0
  foreach group [groups_of $insts $clock_gate_flops $clock_gate_span] {
    # A copy starts as the small gate and takes the large one by load below, as in the tree. In
    # run 27 every copy was the large gate from the start: their clock pins (5.9 fF against 2.2 fF)
    # took the branch that feeds them to 96 fF, its released sinks with it, and the clock spread
    # to 84.5 ps at SS against 72.1 ps in run 26 with small copies; the copies were no faster on
    # their long clock wires, and the routed repair of the final stage now meets hold.
    set copy [new_inst $clock_gate "${name}_eco_clone_[incr index]"]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    set net [net_named "[$copy getName]_net"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    $copy setLocation {*}[centre_of $group]
    $copy setPlacementStatus PLACED
    lappend new_clock_cells $copy
    incr copies
  }
}
puts "eco: $copies clock gate copies, [expr {[llength $new_clock_cells] - $copies}] leaf buffers"

# scan
# Each new register is stitched in just ahead of the nearest released scan flop, on that flop's
# test enable branch. Registers that share a flop follow one another, farthest first.
set ahead [dict create]
foreach inst $new_registers {
  dict lappend ahead [nearest $inst $released_flops] $inst
}
dict for {flop insts} $ahead {
  lassign [centre_of [list $flop]] x y
  set order [lsort -real -decreasing -index 1 [lmap inst $insts {
    lassign [centre_of [list $inst]] inst_x inst_y
    list $inst [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  }]]
  set scan_in [$flop findITerm SI]
  set previous [$scan_in getNet]
  set test_net [[$flop findITerm SE] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $test_net
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_in disconnect
  $scan_in connect $previous
}

# the chains as built, for the shift simulation
# From each scan input the next flop is the one whose SI the net reaches, through buffers only.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] > 1} {
      fail "chain $index forks at [$net getName]"
    }
    if {![llength $next]} break
    lappend flops [lindex $next 0]
    if {[llength $flops] > 100000} {
      fail "chain $index does not end"
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}
set handle [open $build/scan/reports/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_chain $chain]
  puts $handle [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $handle
puts [exec cat $build/scan/reports/chains.txt]

lappend new_insts {*}$new_clock_cells
legalise_new

# nets to route again
# A net that is new, or joins other pins than at the start, loses its wires. With them gone the
# block counts as unrouted, so the repair estimates the nets that it changes from their placement
# instead of taking them as wire-free.
proc changed_nets {} {
  global start_nets start_cells
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pins_of $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[lrange [dict get $start_cells $name] 0 3] eq [list {*}[$inst getLocation] [$inst getOrient] [footprint $inst]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

proc drop_wires {changed} {
  set count 0
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set changed [changed_nets]
set dropped [drop_wires $changed]
puts "eco: [dict size $changed] nets changed, $dropped wires removed"

# parasitics
# Every net is first estimated from the placement. The unchanged nets then take the released
# block's extraction, corner by corner, with the changed nets left out of it.
estimate_parasitics -placement
set gone {}
dict for {name pins} $start_nets {
  if {[$block findNet $name] eq "NULL"} {
    lappend gone $name
  }
}
set handle [open $reports/changed_nets.txt w]
puts $handle [join [lsort [concat [dict keys $changed] $gone]] \n]
close $handle
foreach corner $repair_corners {
  set spef $::env(RELEASE_VIEWS)/${design}_$corner.spef
  exec $::env(PYTHON) flow/spef_without.py $spef $reports/changed_nets.txt $reports/unchanged_$corner.spef >@ stdout
  read_spef -corner $corner $reports/unchanged_$corner.spef
}

# new clock gates and leaf buffers by load, as in the tree
set large 0
foreach inst $new_clock_cells {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [sta::find_net [[[$inst findITerm $output] getNet] getName]]
  set load [expr {1e15 * ([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max])}]
  if {$load > $clock_leaf_load} {
    $inst swapMaster [master_of [expr {$output eq "GCLK" ? $clock_gate_large : $clock_leaf_large}]]
    incr large
  }
}
puts "eco: $large new clock cells over $clock_leaf_load fF upsized"
# A swap after the parasitics are read stops the repair with EST-0104, so they are read again.
if {$large} {
  estimate_parasitics -placement
  foreach corner $repair_corners {
    read_spef -corner $corner $reports/unchanged_$corner.spef
  }
}

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 -format end > $reports/worst_before.txt

# repair
# A start cell may only change its Vt. The design repair runs on every cell, without margins so
# that it takes up only what the eco broke, and a start cell that it resized is given its own
# footprint back. The setup repair then sizes new cells only, and setup left on start cells is
# met by Vt swaps along the worst paths.
proc restore_footprints {label} {
  global start_cells
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set master [lindex [dict get $start_cells $name] 4]
    if {[footprint $inst] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      $inst swapMaster [master_of $master]
      incr restored
    }
  }
  puts "eco: $restored start cells given their footprint back after $label"
}

unset_case_analysis [get_ports scan_en]
repair_design
# The changed nets are repaired once more to 70% of the slew and capacitance limits, with every
# other net left alone. Their placement estimates ran short of their routes: in run 25, QN of new
# flops and the enable of a gate with a new copy reached 387 and 334 ps at SS after routing
# (limit 320 ps), where this repair had found no net over the limit.
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set electrical_margin 30
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
restore_footprints "the design repair"
puts "after the design repair"
report_worst_slack -max -digits 1

set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_insts $inst
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup -max_utilization $repair_max_utilisation \
  -max_iterations $repair_iterations_after_tree -verbose
foreach inst $start_insts {
  $inst setDoNotTouch 0
}

# Vt swaps: each data cell on a path under the margin moves one Vt faster, R to L to SL, a round
# at a time, until no path is under it or no cell is left to swap. The clock tree's cells are left
# alone, because a faster branch moves every sink below it.
proc faster_vt {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set vt_swaps 0
for {set round 0} {$round < 8} {incr round} {
  set swapped [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max [expr {$eco_setup_margin * 1e-12}]] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} continue
      set master [get_property $cell ref_name]
      if {[string match SDF* $master] || [string match ICG* $master] || [on_clock [sta::sta_to_db_inst $cell]]} continue
      set faster [faster_vt $master]
      if {$faster eq ""} continue
      replace_cell $cell $faster
      dict set swapped $name 1
    }
  }
  if {![dict size $swapped]} break
  incr vt_swaps [dict size $swapped]
  puts "eco: Vt round $round, [dict size $swapped] cells swapped, worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
puts "eco: $vt_swaps Vt swaps"

foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_constraints constraints/shift.sdc $reports/sdc_shift.log
  }
  repair_hold $eco_hold_margin
}
# The nets that the eco changed are repaired for hold once more to a margin of 15 ps, with every
# other net held. In run 26 the new gate copies clocked the new flops up to 50 ps after the flops
# that feed their scan inputs at FF on the routed extraction, about 20 ps more than this estimate
# showed, and hold missed by up to 12.6 ps on 45 scan inputs. A margin of 30 ps took 517 buffers
# in a trial, over the eco's target for the cells added.
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
repair_hold 15
foreach net $kept_nets {
  $net setDoNotTouch 0
}
restore_footprints "the hold repair"
read_clocked_constraints func $reports/sdc_func_after.log
check_slvt_share

puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -digits 2 -format end > $reports/worst_estimate.txt

# legalise and route
legalise_new
check_placement -verbose
set moved {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lrange $state 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  fail "[llength $moved] start cells moved: [lrange $moved 0 9]"
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + [llength $removed]}]
puts "eco: $added cells added, [llength $removed] removed, no start cell moved"

set changed [changed_nets]
set dropped [drop_wires $changed]
puts "eco: [dict size $changed] nets to route, $dropped more wires removed"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set route_passes 4

source [file dirname [info script]]/eco_route.tcl
set markers [eco_detailed_route $reports $route_passes]
if {$markers} {
  puts "FLOW-WARNING: $markers routing markers are left after $route_passes passes"
}
check_antennas -report_file $reports/antennas.txt

# fill back
set rows [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[master_of $master] getWidth]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [master_of $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored of [llength $fill] fill cells put back"

# checks
connect_supplies
check_supplies
check_macros

save_stage eco
