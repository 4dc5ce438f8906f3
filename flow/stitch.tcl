source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
load_stage cts
set block [ord::get_db_block]
set reports $build/scan/reports
file mkdir $reports

# chains by location
# The chains are stitched once the tree is built, so that they can follow its leaf clusters.
set chains [stitch_scan_chains]
set report [open $reports/chains.txt w]
set index 0
foreach chain $chains {
  puts $report [format "chain %2d  %5d flops  first %s  last %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $reports/chains.txt]

# scan enable tree
# The clock-gate clones of the tree stage hang on their original gate's enable branch, far from
# it, which left 851 ps of slew at their SE pins. The enable's buffers below the port buffer are
# taken out and its tree is built again by location over every scan flop and clock gate.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  fail "scan_en must drive exactly one port buffer"
}
set trunk [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set branches [list $trunk]
set sinks {}
set old_buffers {}
while {[llength $branches]} {
  set branches [lassign $branches net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend branches [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set master [[ord::get_db] findMaster $fanout_tree_buffer]
set tree [build_fanout_tree $trunk $fanout_tree_group $master scan_en_tree]
puts "scan enable: [llength $old_buffers] buffers taken out, $tree buffers over [llength $sinks] pins"

# The output buffers stand on their last flops and are legalised here.
detailed_placement
check_placement -verbose

# checks
connect_supplies
check_supplies
check_macros

save_stage scan
report_design_area
