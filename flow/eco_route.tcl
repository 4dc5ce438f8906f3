# detailed route of an eco
# In a session of its own the router keeps every wire that it finds, and some changed nets could
# then be finished only across them: release 1.4's first pass on release 1.3's block stopped at
# 5,838 markers, most of them shorts between a rerouted net and a kept one. After each pass the
# wires of every net in a marker lose their wires as well, and the route runs again.

# signal nets named by the markers of a router's DRC report, with those of the cells it names
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set markers 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
      continue
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line whole sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source whole name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      } elseif {[regexp {^inst:(.+)$} $source whole name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  close $handle
  return [list $markers $nets]
}

# nets on the cells within halo of a cell
proc nets_near {inst halo} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set nets [dict create]
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc remove_wires {nets} {
  set count 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# A pin left without an access point stops the router (DRT-1231). The nets on the cells around
# it then lose their wires too, and the pass runs again with a new pin access.
proc eco_detailed_route {reports passes} {
  global route_end_iteration
  set block [ord::get_db_block]
  set pass 1
  set stops 0
  set access {}
  while {1} {
    set log $reports/detailed_route_$pass.log
    set report $reports/drc_$pass.rpt
    if {[catch {tee -file $log [list detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1 {*}$access]} message]} {
      incr stops
      set handle [open $log]
      set text [read $handle]
      close $handle
      if {$stops > 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $text whole pin_inst]} {
        fail "detailed route, pass $pass: $message"
      }
      set inst [$block findInst $pin_inst]
      if {$inst eq "NULL"} {
        fail "detailed route: no instance $pin_inst"
      }
      set near [nets_near $inst [dbu 2.0]]
      puts "eco: no access point on $pin_inst, [remove_wires $near] wires of [dict size $near] nets around it removed"
      set access {}
      continue
    }
    lassign [marker_nets $report] markers nets
    puts "eco: route pass $pass, $markers markers on [dict size $nets] nets"
    if {$markers == 0 || $pass >= $passes} {
      file copy -force $report $reports/drc.rpt
      return $markers
    }
    puts "eco: [remove_wires $nets] wires removed for pass [incr pass]"
    set access -no_pin_access
  }
}
