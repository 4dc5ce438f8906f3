# Vt swaps: each data cell on a path under the margin moves one Vt faster, R to L to SL, a round
# at a time, until no path is under it or no cell is left to swap. Registers, clock gates and the
# clock tree's cells are left alone, because a faster branch moves every sink below it.
proc faster_vt {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_vt_on_paths {margin_ps rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max [expr {$margin_ps * 1e-12}]] {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} continue
        set master [get_property $cell ref_name]
        if {[string match SDF* $master] || [string match ICG* $master] || [on_clock_net [sta::sta_to_db_inst $cell]]} continue
        set faster [faster_vt $master]
        if {$faster eq ""} continue
        replace_cell $cell $faster
        dict set swapped $name 1
      }
    }
    if {![dict size $swapped]} break
    incr total [dict size $swapped]
    puts "Vt round $round: [dict size $swapped] cells swapped, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  }
  return $total
}
