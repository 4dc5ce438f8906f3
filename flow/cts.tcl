source [file dirname [info script]]/common.tcl
load_stage repair
set block [ord::get_db_block]
set reports $build/cts/reports
file mkdir $reports

read_constraints constraints/func.sdc $reports/sdc_func.log
set_parasitic_estimates

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
  return [list $x $y]
}

# centre of the sinks weighted by their input capacitance
proc load_centre {sinks} {
  set total 0.0
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y load
    set total [expr {$total + $load}]
    set x [expr {$x + $load * $sink_x}]
    set y [expr {$y + $load * $sink_y}]
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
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

# cuts into parts of equal input capacitance along the longer side, so that a parent at the
# weighted centre of its sinks stands midway between its children
proc equal_groups {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set target [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 3 }]] * $first / $parts}]
  set sum 0.0
  set cut 1
  foreach sink [lrange $sorted 0 end-1] {
    set sum [expr {$sum + [lindex $sink 3]}]
    if {$sum >= $target} break
    incr cut
  }
  # one heavy sink at the far end, such as an SRAM clock pin, must not leave the other part empty
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [equal_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [equal_groups [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

proc clock_driver {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# iterm, x, y and input capacitance in fF
proc sink_of {iterm} {
  global pin_loads
  lassign [$iterm getAvgXY] found x y
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_loads($key)]} {
    set pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [list $iterm [um $x] [um $y] $pin_loads($key)]
}

# SRAM clock pins off the tree
set macro_clocks {}
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
    dict lappend macro_clocks $inst $iterm
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength [concat {*}[dict values $macro_clocks]]]"

# clock gate clones
# Each gate is cloned until every copy drives a local group of flops with no buffer between,
# so that the flops behind a gate see one gate delay and one short net.
set gate_master [[ord::get_db] findMaster $clock_gate]
set gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $gate} {
        lappend sinks [sink_of $iterm]
      }
    }
  }
  if {![llength $sinks]} {
    lappend gates $gate
    continue
  }
  set index 0
  foreach group [local_groups $sinks $clock_gate_flops $clock_gate_span] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    place_at $clone {*}[centre $group]
    lappend gates $clone
    incr index
  }
}
puts "clock gates after cloning: [llength $gates]"

# leaf buffers for the free flops
set root_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set root_net [[$block findBTerm [get_full_name $root_port]] getNet]
set free_flops {}
foreach iterm [$root_net getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops [sink_of $iterm]
  }
}
set leaves {}
foreach group [local_groups $free_flops $clock_leaf_flops $clock_leaf_span] {
  set net [clock_driver $clock_leaf_buffer clock_leaf_[llength $leaves] {*}[centre $group] $root_net]
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  lappend leaves [[$net getFirstOutput] getInst]
}
puts "leaf buffers for [llength $free_flops] free flops: [llength $leaves]"

# leaf drivers by load
# A gate or leaf buffer whose net, pins and wire, is over the load limit gets the larger cell.
# ICGx8DC is also faster than ICGx4, so that heavy and light gates end closer in delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc upsize_by_load {insts output master limit} {
  set count 0
  foreach inst $insts {
    set output_net [[$inst findITerm $output] getNet]
    if {$output_net eq "NULL"} continue
    set net [sta::find_net [$output_net getName]]
    set load [expr {1e15 * ([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max])}]
    if {$load > $limit} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  return $count
}
set large_gates [upsize_by_load $gates GCLK $clock_gate_large $clock_leaf_load]
set large_leaves [upsize_by_load $leaves Y $clock_leaf_large $clock_leaf_load]
puts "over $clock_leaf_load fF: $large_gates gates to $clock_gate_large, $large_leaves leaf buffers to $clock_leaf_large"

# leaf inputs
# The SRAM clock pins join the bottom level beside the gates' clock inputs. They then arrive one
# gate delay (about 40 ps at SS) ahead of the flops, which is close to their modelled internal
# latency.
set leaf_inputs {}
foreach inst [concat $gates $leaves] {
  lappend leaf_inputs [sink_of [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]]
}
dict for {inst pins} $macro_clocks {
  foreach iterm $pins {
    lappend leaf_inputs [sink_of $iterm]
  }
}

# tree above the leaves
# The leaf inputs are cut level by level into groups of equal input capacitance, and each group
# gets a buffer at its weighted centre. Every leaf then lies the same number of buffers below
# the port, and each parent stands midway between its children, so that the long upper wires
# along the strip are matched in length.
proc clock_branch {net sinks fanouts masters level} {
  global branch_count
  if {![llength $fanouts]} {
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    return
  }
  foreach group [equal_groups $sinks [lindex $fanouts 0]] {
    dict incr branch_count $level
    set name clock_branch_${level}_[dict get $branch_count $level]
    set child [clock_driver [lindex $masters 0] $name {*}[load_centre $group] $net]
    clock_branch $child $group [lrange $fanouts 1 end] [lrange $masters 1 end] [expr {$level + 1}]
  }
}

set branch_count {}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
clock_branch $root_net $leaf_inputs $clock_tree_fanouts $clock_tree_buffers 0
puts "tree buffers per level: $branch_count"

detailed_placement
estimate_parasitics -placement

# extent of each gate copy with its flops after legalisation, widest first
set extents {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend extents [list [$gate getName] [[$gate getMaster] getName] [expr {[llength $xs] - 1}] $width $height \
    [expr {max($width, $height)}]]
}
set extents [lsort -real -decreasing -index 5 $extents]
set report [open $reports/clock_gates.txt w]
puts $report [format "%-50s %-22s %6s %9s %9s" gate cell flops width_um height_um]
foreach extent [lrange $extents 0 29] {
  puts $report [format "%-50s %-22s %6d %9.1f %9.1f" {*}[lrange $extent 0 4]]
}
close $report

# constraints with the tree
# The port budgets are counted from the mean arrival of the built tree, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc $reports/sdc_func_tree.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
sta::redirect_file_begin $reports/clock_latency.txt
report_clock_latency -digits 1
sta::redirect_file_end

# SRAM clocks against the flops
# Each SRAM clock pin with its modelled internal latency added is compared with the mean
# arrival at the flops' clock pins, both with the late derates of the constraints.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![dict exists $macro_clock_latency $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $reports/macro_clocks.txt w]
puts $report [format "flops' mean arrival %.1f ps" $mean]
puts $report [format "%-60s %10s %10s %8s" pin arrival_ps latency_ps off_ps]
dict for {inst pins} $macro_clocks {
  set latency [dict get $macro_clock_latency [[$inst getMaster] getName]]
  foreach iterm $pins {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-60s %10.1f %10.1f %8.1f" [get_full_name $pin] $arrival $latency [expr {$arrival + $latency - $mean}]]
  }
}
close $report
puts [exec cat $reports/macro_clocks.txt]

# checks
check_placement -verbose
connect_supplies
check_supplies
check_macros

save_stage cts
report_design_area
