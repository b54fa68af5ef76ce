# Floorplan check: the placed design and the flow's settings against the plan
# Usage: openroad -exit scripts/check_floorplan.tcl, with BUILD_DIR, CHECK_DB (placed) and START_DB (scan netlist with taps).
# With CHECK_STAGE=global the database is only globally placed: cells are not on
# rows yet, so cells in keep-outs and their rail connections are not judged.
source [file dirname [info script]]/../flow/settings.tcl
set ::utilization_library 1
source [file dirname [info script]]/utilization.tcl

set legal [expr {!([info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global")}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Starting utilization on the scan netlist with taps, in a session of its own
set start [exec env CHECK_DB=$::env(START_DB) UTIL_TARGET=[expr {100.0 * $target_utilization}] UTIL_TOLERANCE=0.5 \
             openroad -no_init -exit [file dirname [info script]]/utilization.tcl 2>@1]
puts [lindex [split [string trim $start] "\n"] end]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
lassign [l_utilization $block] placed_percent
puts [format "placed utilization %.2f%% over the L-shaped core" $placed_percent]

# Outline: six corners, 1.6 to 1, notch of 40% of the width and 35% of the height
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set x [um [[$points get $index] getX]]
  set y [um [[$points get $index] getY]]
  lappend xs $x
  lappend ys $y
  dict set corners "$x $y" 1
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
if {[dict size $corners] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  fail "die is not an L of six corners: [dict size $corners] corners"
  exit 1
} else {
  lassign $xs west notch_west east
  lassign $ys south notch_south north
  set width [expr {$east - $west}]
  set height [expr {$north - $south}]
  set checks [list aspect [expr {$width / $height}] $aspect_ratio \
                notch_width [expr {($east - $notch_west) / $width}] $notch_width_fraction \
                notch_height [expr {($north - $notch_south) / $height}] $notch_height_fraction]
  foreach {name value planned} $checks {
    if {abs($value - $planned) > 0.01} {
      fail [format "outline %s %.3f, planned %.3f" $name $value $planned]
    }
  }
  puts [format "die %.2f x %.2f um, notch %.2f x %.2f um" $width $height [expr {$east - $notch_west}] [expr {$north - $notch_south}]]
}

# Core boundary as seen from a box: the notch closes the core above and east of it
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set notch_core_west [expr {$notch_west - $core_margin}]
set notch_core_south [expr {$notch_south - $core_margin}]
proc edge_gaps {x0 y0 x1 y1} {
  global core_west core_south core_east core_north notch_core_west notch_core_south
  set north [expr {$x1 > $notch_core_west ? $notch_core_south : $core_north}]
  set east [expr {$y1 > $notch_core_south ? $notch_core_west : $core_east}]
  return [list [expr {$x0 - $core_west}] [expr {$y0 - $core_south}] [expr {$east - $x1}] [expr {$north - $y1}]]
}

# Macros: count, orientation, flush or at least 14 um from the core edge and from each other, keep-outs
set flush 0.1
set expected {fakeram7_64x256 8 fakeram_256x128 4 fakeram7_128x64 1}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {master count} $expected {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  if {$found != $count} {
    fail "$found $master, planned $count"
  }
}
set boxes {}
dict for {master insts} $macros {
  set by_name {}
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set index 0
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    lappend boxes [list $name $x0 $y0 $x1 $y1]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set orientation [$inst getOrient]
    if {$master eq "fakeram7_128x64"} {
      set planned R0
    } elseif {$master eq "fakeram7_64x256"} {
      set planned MY
    } else {
      set planned [expr {$index % 2 ? "R0" : "MY"}]
    }
    if {$orientation ne $planned} {
      fail "$name is $orientation, planned $planned (pins facing its channel)"
    }
    foreach gap [edge_gaps $x0 $y0 $x1 $y1] side {west south east north} {
      if {$gap < -0.001} {
        fail [format "%s lies %.3f um beyond the core's %s edge" $name [expr {-$gap}] $side]
      } elseif {$gap > $flush && $gap < $min_macro_edge_gap} {
        fail [format "%s is %.3f um from the core's %s edge, neither flush nor %.0f um" $name $gap $side $min_macro_edge_gap]
      }
    }
    incr index
  }
}
foreach a $boxes {
  foreach b $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$dx < -0.001 && $dy < -0.001} {
      fail "$name_a overlaps $name_b"
    }
    # A channel between facing macros: flush, or wide enough for rows with
    # taps. Stacked banks stand bank_stack_gap apart, inside both halos.
    set gap [expr {max($dx, $dy)}]
    set stacked [expr {abs($gap - $bank_stack_gap) < 0.05}]
    if {$gap > $flush && !$stacked && $gap < $min_macro_edge_gap && min($dx, $dy) < 0} {
      fail [format "%s and %s are %.3f um apart" $name_a $name_b $gap]
    }
  }
}

# Keep-outs: a placement blockage covers each macro's halo, and no cell lies in it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no keep-out of $macro_halo um"
  }
}
set intruders 0
if {!$legal} {
  puts "NOT JUDGED at global placement: cells within keep-outs"
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $boxes {
    lassign $macro name x0 y0 x1 y1
    if {[um [$cell xMax]] > $x0 - $macro_halo + 0.001 && [um [$cell xMin]] < $x1 + $macro_halo - 0.001 &&
        [um [$cell yMax]] > $y0 - $macro_halo + 0.001 && [um [$cell yMin]] < $y1 + $macro_halo - 0.001} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells within keep-outs"
}

# Pins: sides and layers, scores in lane order
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set lane_right {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$box getTechLayer] getName], planned M9"
        }
      }
    }
    continue
  }
  set shape [pin_box $bterm]
  if {$shape eq ""} {
    fail "port $name has no single pin shape"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {[string match score_* $name]} {
    set side [expr {abs($y1 - $notch_south) < 0.01 && $x0 >= $notch_west && $x1 <= $east}]
    set layers $score_pin_layers
  } elseif {[string match state_* $name]} {
    set side [expr {abs($x1 - $notch_west) < 0.01 && $y0 >= $notch_south && $y1 <= $north}]
    set layers $state_pin_layers
  } else {
    set side [expr {abs($x0 - $west) < 0.01}]
    set layers $west_pin_layers
  }
  if {!$side} {
    fail [format "port %s at (%.3f %.3f) is off its planned edge" $name $x0 $y0]
  }
  if {$layer ni $layers} {
    fail "port $name on $layer, planned $layers"
  }
  if {[regexp {^score_tdata\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 16}]
    dict set lane_right $lane [expr {max($x1, [expr {[dict exists $lane_right $lane] ? [dict get $lane_right $lane] : 0}])}]
    dict lappend lane_left $lane $x0
  }
}
for {set lane 1} {$lane < 16} {incr lane} {
  if {![dict exists $lane_left $lane] || [tcl::mathfunc::min {*}[dict get $lane_left $lane]] < [dict get $lane_right [expr {$lane - 1}]]} {
    fail "score pins of lane $lane are not east of lane [expr {$lane - 1}]"
  }
}

# Supplies: every supply pin on its net, and each grid connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {!$legal} {
  puts "NOT JUDGED at global placement: rail connection of cells (grid shapes only)"
}
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "grid of $net: $message"
  }
}

# Routing layers: signals on M1 to M7, supplies with pins on M9. Wiring above
# M7 on a routed database is judged by sign-off's routing check.
if {$max_routing_layer ne "M7" || $min_routing_layer ni {M1 M2}} {
  fail "flow routes signals on $min_routing_layer to $max_routing_layer, planned M1 to M7"
}

# Scan chains: scan_in[k] through SI and QN to scan_out[k], every scan flop once.
# Port and repair buffers on the way are followed.
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[buffer_like $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      return [scan_source [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return ""
}
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] > 1} {
      fail "chain $chain forks at [$net getName]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "[$flop getName] is on two chains or loops"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  set end [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$length == 0 || $end ne $last} {
    fail "chain $chain does not end on scan_out\[$chain\] ($length flops)"
  }
  puts "chain $chain: $length flops"
}
set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr unchained
      if {$unchained <= 5} {
        fail "scan flop [$inst getName] is on no chain"
      }
    }
  }
}
if {$unchained > 5} {
  fail "[expr {$unchained - 5}] more scan flops on no chain"
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"

if {[llength $failures] > 0} {
  puts "FAIL: [llength $failures] floorplan problems"
  exit 1
}
puts "PASS: floorplan, keep-outs, pins, macro orientation, routing layers and chains as planned"
