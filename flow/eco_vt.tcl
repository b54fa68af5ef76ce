# Threshold-voltage swaps on the routed database, for the hold and slew misses
# left by detailed routing
#
# A swap between LVT, RVT and SLVT keeps the cell's size and pins, so every
# wire stays as the router left it and the extracted parasitics still hold.
# What the swaps cannot mend goes to the hold ECO (flow/eco_hold.tcl).
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views
read_db [stage_db 11_droute]
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
set reports $build_dir/$design/reports
set block [ord::get_db_block]

# The nets that flow/extract.tcl renamed for the SPEF reader
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco_vt: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# Parasitics of the routed wires, extracted in a session of their own so that
# this database keeps the router's patches. The swaps keep every wire, so the
# hold ECO reads this SPEF for the swapped database too.
set spef $build_dir/$design/11_droute.spef
if {![file exists $spef]} {
  error "no parasitics of the detailed route: $spef"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# Slew is judged with the test controls free, as in the shift mode
unset_case_analysis [get_ports {scan_mode scan_en}]

set log [open $reports/eco_vt.txt w]
proc note {text} {
  global log
  puts $text
  puts $log $text
}
proc worst {type} {
  return [sta::worst_slack_cmd $type]
}
proc vt_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base tag]} {
    return [list $base $tag]
  }
  return {}
}
proc master_of {cell} {
  return [get_property $cell ref_name]
}
proc swap_to {cell tag} {
  lassign [vt_of [master_of $cell]] base
  set target [lindex [get_lib_cells -quiet */$base$tag] 0]
  if {$target eq ""} {
    return 0
  }
  replace_cell $cell $target
  return 1
}
proc time_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
proc slew_violators {} {
  global reports
  set file $reports/eco_vt_slew.txt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

note "before: setup [time_ps [worst max]] ps, hold [time_ps [worst min]] ps"
set setup_floor [expr {min(0.0, [worst max])}]

# Slew: each driver of a pin over its limit goes to a faster Vt, as long as
# hold stays where it was
set slower {SL L L R}
set faster {R L L SL}
set hold_floor [worst min]
set slew_swaps 0
set fast_cells {}
foreach name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $fast_cells $cell_name]} {
      continue
    }
    set master [master_of $cell]
    lassign [vt_of $master] base tag
    while {$tag ne "SL" && $tag ne ""} {
      set next [dict get $faster $tag]
      swap_to $cell $next
      if {[worst min] < $hold_floor} {
        swap_to $cell $tag
        break
      }
      set tag $next
    }
    if {[master_of $cell] ne $master} {
      dict set fast_cells $cell_name 1
      incr slew_swaps
    }
  }
}
note "slew: $slew_swaps drivers faster, [llength [slew_violators]] pins still over"

# Hold: the cells of each missing path, from the endpoint back to its launching
# register, go to a slower Vt one step at a time while setup holds
set hold_swaps 0
set hold_before [worst min]
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} {
    break
  }
  # Paths are read out first, since a swap frees the search's path objects
  set candidates {}
  foreach path_end $ends {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [master_of $cell]
      if {[string match fakeram* $master]} {
        break
      }
      lappend cells [get_full_name $cell]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
        break
      }
    }
    lappend candidates [list [get_full_name [$path_end pin]] $cells]
  }
  set ends [llength $ends]
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate endpoint_name cells
    set endpoint [get_pins $endpoint_name]
    foreach cell_name $cells {
      set cell [get_cells $cell_name]
      set slack [get_property $endpoint slack_min]
      if {$slack >= 0} {
        break
      }
      if {[dict exists $fast_cells $cell_name]} {
        continue
      }
      lassign [vt_of [master_of $cell]] base tag
      if {$tag eq "" || $tag eq "R"} {
        continue
      }
      swap_to $cell [dict get $slower $tag]
      if {[worst max] < $setup_floor || [get_property $endpoint slack_min] <= $slack} {
        swap_to $cell $tag
      } else {
        incr swapped
      }
    }
  }
  incr hold_swaps $swapped
  set hold_now [worst min]
  note "hold round $round: $ends endpoints, $swapped cells slower, hold [time_ps $hold_now] ps"
  # Later rounds swap fewer cells and left the worst endpoint where it was in
  # the clock-window trial (rounds 3 to 6 of 6), so a round that gains less
  # than 1 ps there is the last.
  if {$swapped == 0 || $hold_now - $hold_before < 1e-12} {
    break
  }
  set hold_before $hold_now
}

# Setup margin in the func mode: the cells of each register-to-register path
# under a margin, from the endpoint back to its launching register, go to a
# faster Vt one step at a time while hold stays where it was. Port paths are
# left out, since with two corners loaded their budgets are not the ones that
# sign-off, a corner at a time, gives them. FROM narrows the search to paths
# from those registers. The path search and the pins' slack are in the SDC's
# unit (ps).
proc faster_paths {label margin from} {
  global hold_floor faster
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths {*}$from -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set candidates {}
    foreach path_end $ends {
      set pins [[$path_end path] pins]
      if {[string first / [get_full_name [lindex $pins 0]]] < 0 || [string first / [get_full_name [$path_end pin]]] < 0} {
        continue
      }
      set cells {}
      foreach pin [lreverse [lrange $pins 1 end]] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [master_of $cell]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master]} {
          break
        }
        lappend cells [get_full_name $cell]
      }
      lappend candidates [list [get_full_name [$path_end pin]] $cells]
    }
    set ends [llength $candidates]
    set swapped 0
    foreach candidate $candidates {
      lassign $candidate endpoint_name cells
      set endpoint [get_pins $endpoint_name]
      foreach cell_name $cells {
        set slack [get_property $endpoint slack_max]
        if {$slack >= $margin} {
          break
        }
        set cell [get_cells $cell_name]
        lassign [vt_of [master_of $cell]] base tag
        if {$tag eq "" || $tag eq "SL"} {
          continue
        }
        swap_to $cell [dict get $faster $tag]
        if {[worst min] < $hold_floor || [get_property $endpoint slack_max] <= $slack} {
          swap_to $cell $tag
        } else {
          incr swapped
        }
      }
    }
    incr total $swapped
    note "$label round $round: $ends register paths under $margin ps, $swapped cells faster, setup [time_ps [worst max]] ps"
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

set_case_analysis 0 [get_ports {scan_mode scan_en}]
set hold_floor [worst min]
note "func: setup [time_ps [worst max]] ps, hold [time_ps [worst min]] ps"

# On the fifth run the hold ECO's clock sink buffers took an ingest path from
# +12.8 to +2.1 ps, and revision B's rerouted wires took 5.7 ps more, so 20 ps
# is held here for both.
set setup_swaps [faster_paths setup 20.0 {}]

# Revision B's headroom: scripts/check_revb.tcl wants 150 ps of setup slack on
# every path from a lane's C4 register. On the seventh run these paths lost
# 55 ps to the register tree's skew between lane 7's C4 and S5 leaves, and the
# final database read 145.9 ps where the placed one passed. The swaps aim 15 ps
# over the bound for the hold ECO's wires, in this session's two corners.
set c4_registers [get_cells {lanes.lane*.lane_unit.c4_maximum* lanes.lane*.lane_unit.c4_distance*}]
incr setup_swaps [faster_paths C4 165.0 [list -from $c4_registers]]

note "after: setup [time_ps [worst max]] ps, hold [time_ps [worst min]] ps, $slew_swaps faster for slew, $hold_swaps slower and $setup_swaps faster for setup"
report_tns -min -digits 1 >> $reports/eco_vt.txt
close $log
report_check_types -max_slew -max_capacitance -violators > $reports/eco_vt_electrical.txt

write_db [stage_db 12_eco_vt]
