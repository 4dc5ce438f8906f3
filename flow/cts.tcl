source [file dirname [info script]]/common.tcl
load_stage repair
set block [ord::get_db_block]
set reports $build/cts/reports
file mkdir $reports

read_constraints constraints/func.sdc $reports/sdc_func.log
set_parasitic_estimates

# SRAM clock pins off the tree
# The macros' clocks are joined after the tree is built, earlier than the flops by their
# modelled internal latency, so that the builder does not balance them as flops.
set macro_clocks {}
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
    dict lappend macro_clocks $inst [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength [concat {*}[dict values $macro_clocks]]]"

# clock gate clones
# Each gate is cloned until every copy drives a local group of flops, and it drives them without
# buffers. Its clock then leads its flops by one gate delay (about 45 ps), and the builder sees
# it as a single sink.
proc flop_groups {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [flop_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [flop_groups [lrange $sorted $half end] $limit $span]]
}

set gate_master [[ord::get_db] findMaster $clock_gate]
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [um $x] [um $y]]
  }
  if {![llength $sinks]} continue
  set index 0
  foreach group [flop_groups $sinks $clock_gate_flops $clock_gate_span] {
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    $clone setLocation [dbu [expr {$x - [um [$gate_master getWidth]] / 2}]] [dbu $y]
    $clone setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr index
  }
}
puts "clock gates after cloning: [llength $gated_nets]"
detailed_placement

# tree
# -repair_clock_nets is left out, because it put SLVT signal buffers on long leaf nets.
set_cts_config -skip_nets $gated_nets
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]

# stray flops
# The builder's clustering can leave a flop over 100 um from the rest of its leaf cluster. A
# flop further than the cluster diameter from its leaf buffer is moved to the nearest leaf.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops {}
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {![llength $flops]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net [um $x] [um $y] $flops]
}
set strays 0
foreach leaf $leaves {
  lassign $leaf net x y flops
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found flop_x flop_y
    set flop_x [um $flop_x]
    set flop_y [um $flop_y]
    if {abs($flop_x - $x) + abs($flop_y - $y) <= $clock_cluster_diameter} continue
    set best ""
    foreach other $leaves {
      set distance [expr {abs([lindex $other 1] - $flop_x) + abs([lindex $other 2] - $flop_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $other 0]]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr strays
  }
}
puts "stray flops moved to a nearer leaf: $strays"
detailed_placement
estimate_parasitics -placement

# SRAM clock pins on the tree
# The SRAM clock pins must arrive early by their modelled internal latency, which the builder
# cannot do. Each SRAM gets a clock buffer beside its pins and is hung afterwards on the net of
# the free tree whose arrival brings its pins nearest to the flops' mean arrival less that
# latency. The delay from the tap to the pins is first an estimate, then corrected from the
# arrivals that each round gives.
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $found]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [lindex [dict values $found] 0]] 0]]
}

# mean arrival over the pins of a sink that the clock reaches
proc sink_arrival {iterms latencies} {
  set times {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    if {[dict exists $latencies $pin]} {
      lappend times [sta::time_sta_ui [lindex [dict values [dict get $latencies $pin]] 0]]
    } elseif {[set time [clock_arrival $pin]] ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "no clock arrival at [[lindex $iterms 0] getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the net of the port that drives a tree net through buffers only, or nothing behind a gate
proc tree_root {net} {
  global roots
  set name [$net getName]
  if {![info exists roots($name)]} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]]} {
      set roots($name) $name
    } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set roots($name) [tree_root [[[$driver getInst] findITerm A] getNet]]
    } else {
      set roots($name) ""
    }
  }
  return $roots($name)
}

proc free_taps {} {
  global block
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match macro_clock_* [[$driver getInst] getName]]} continue
    set root [tree_root $net]
    if {$root eq ""} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    lassign [$driver getAvgXY] found x y
    set arrival [clock_arrival [sta_pin $driver]]
    if {$arrival eq ""} continue
    dict lappend taps $root [list $net $arrival [um $x] [um $y]]
  }
  return $taps
}

# sinks: name {input iterm, iterms whose mean arrival counts, internal latency, x, y, tap to sinks}
set sinks {}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
  set branch [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
  if {[llength $branch] != 1} {
    fail "[$inst getName]: clock pins on [join $branch {, }], not one tree"
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  set box [[lindex [lindex $pins 0] 0] getBBox]
  set side [expr {[pin_side $inst] eq "west" ? -1 : 1}]
  set edge [expr {$side < 0 ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
  $buffer setLocation [expr {$edge + $side * [dbu 1.0] - ($side < 0 ? [$buffer_master getWidth] : 0)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  $input connect [$block findNet $branch]
  set latency [dict get $macro_clock_latency [[$inst getMaster] getName]]
  dict set sinks [$inst getName] [list $input [lmap pin $pins { lindex $pin 0 }] $latency \
    [um $edge] [um [$box yMin]] $macro_buffer_delay]
  incr index
}

estimate_parasitics -placement
set errors {}
dict for {name entry} $sinks {
  dict set errors $name 1e9
}

for {set round 0} {$round < $macro_tap_rounds} {incr round} {
  set mean [mean_clock_arrival clk]
  set taps [free_taps]
  set used {}
  set moved 0
  dict for {name entry} $sinks {
    lassign $entry input pins latency x y delay
    if {abs([dict get $errors $name]) <= $clock_tap_tolerance} continue
    incr moved
    set target [expr {$mean - $latency}]
    set best ""
    foreach tap [dict get $taps [tree_root [$input getNet]]] {
      lassign $tap tap_net arrival tap_x tap_y
      if {[dict exists $used [$tap_net getName]] && [dict get $used [$tap_net getName]] >= $clock_tap_capacity} continue
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      set cost [expr {abs($arrival + $clock_tap_wire_delay * $distance + $delay - $target) + $clock_tap_distance_weight * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $tap_net]
      }
    }
    set tap_net [lindex $best 1]
    dict incr used [$tap_net getName]
    if {[$input getNet] ne $tap_net} {
      $input disconnect
      $input connect $tap_net
    }
  }
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies] clk]
  set mean [mean_clock_arrival clk]
  set worst 0.0
  dict for {name entry} $sinks {
    lassign $entry input pins latency x y delay
    set error [expr {[sink_arrival $pins $latencies] - ($mean - $latency)}]
    set worst [expr {max($worst, abs($error))}]
    if {abs([dict get $errors $name]) > $clock_tap_tolerance} {
      dict set sinks $name [list $input $pins $latency $x $y [expr {$delay + $error}]]
    }
    dict set errors $name $error
  }
  puts [format "clock taps, round %d: %d moved, mean arrival %.1f ps, worst SRAM off its target by %.1f ps" \
    $round $moved $mean $worst]
}

set report [open $reports/macro_clocks.txt w]
puts $report [format "%-60s %-36s %9s %10s" pin tap target_ps arrival_ps]
set mean [mean_clock_arrival clk]
dict for {inst pins} $macro_clocks {
  lassign [dict get $sinks [$inst getName]] input
  foreach pin $pins {
    set iterm [lindex $pin 0]
    puts $report [format "%-60s %-36s %9.1f %10.1f" "[$inst getName]/[[$iterm getMTerm] getName]" [[$input getNet] getName] \
      [expr {$mean - [dict get $macro_clock_latency [[$inst getMaster] getName]]}] [sink_arrival [list $iterm] {}]]
  }
}
close $report
puts [exec cat $reports/macro_clocks.txt]
detailed_placement

# constraints with the tree
# The port budgets are counted from the mean arrival of the built tree, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc $reports/sdc_func_tree.log
estimate_parasitics -placement
report_clock_skew -digits 1
sta::redirect_file_begin $reports/clock_latency.txt
report_clock_latency -digits 1
sta::redirect_file_end

# checks
check_placement -verbose
connect_supplies
check_supplies
check_macros

save_stage cts
report_design_area
