# Lanes against their score pins: order, wire length, density and setup slack (CHECK_DB, BUILD_DIR)
source [file dirname [info script]]/../flow/settings.tcl
set lane_count 16
set lane_bits 16

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc data_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Lane of every cell. Flops keep their lane's name after flattening, and the
# logic is taken from the fan-in cones of a lane's flops and of its bits of the
# snapshot bank, up to the next register. Logic in the cones of several lanes
# (broadcast buffers) belongs to none, lane -1. Returns the dict of instance to
# lane and the dict of lane to its snapshot flops.
proc lane_cells {block} {
  global lane_count
  set seeds [dict create]
  set snapshot_entry {}
  set snapshot_full {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^lanes\.lane\\\[([0-9]+)\\\]\.} $name -> lane]} {
      dict lappend seeds $lane $inst
    } elseif {[regexp {^lanes\.snap_entry\\\[([0-9]+)\\\]} $name -> bit]} {
      lappend snapshot_entry [list $bit $inst]
    } elseif {[regexp {^lanes\.snap_full\\\[([0-9]+)\\\]} $name -> bit]} {
      lappend snapshot_full [list $bit $inst]
    }
  }
  set owner [dict create]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $seeds $lane] || [llength [dict get $seeds $lane]] < 100} {
      error "lane $lane has [expr {[dict exists $seeds $lane] ? [llength [dict get $seeds $lane]] : 0}] flops, expected at least 100"
    }
    foreach inst [dict get $seeds $lane] {
      dict set owner $inst $lane
    }
  }
  if {[dict size $seeds] != $lane_count} {
    error "found lanes [lsort -integer [dict keys $seeds]], expected 0 to [expr {$lane_count - 1}]"
  }

  # Snapshot bits in lane order: each lane has an equal share of each bus
  set snapshots [dict create]
  foreach bus [list $snapshot_entry $snapshot_full] {
    set width [llength $bus]
    if {$width == 0 || $width % $lane_count != 0} {
      error "snapshot bus of $width bits does not divide into $lane_count lanes"
    }
    foreach entry $bus {
      lassign $entry bit inst
      dict lappend snapshots [expr {$bit / ($width / $lane_count)}] $inst
    }
  }

  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set seen [dict create]
    set stack {}
    foreach inst [concat [dict get $seeds $lane] [dict get $snapshots $lane]] {
      lappend stack {*}[data_inputs $inst]
    }
    for {set index 0} {$index < [llength $stack]} {incr index} {
      set net [[lindex $stack $index] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen $inst] || [sequential $inst]} {
          continue
        }
        dict set seen $inst 1
        lappend stack {*}[data_inputs $inst]
      }
    }
    foreach inst [dict keys $seen] {
      if {![dict exists $owner $inst]} {
        dict set owner $inst $lane
      } elseif {[dict get $owner $inst] != $lane} {
        dict set owner $inst -1
      }
    }
  }
  return [list $owner $snapshots]
}

if {[info exists ::lane_order_library]} {
  return
}

foreach variable {CHECK_DB BUILD_DIR} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
read_physical_views
read_timing_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(CHECK_DB)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

lassign [lane_cells $block] owner snapshots
set members [dict create]
set shared 0
dict for {inst lane} $owner {
  if {$lane < 0} {
    incr shared
  } else {
    dict lappend members $lane $inst
  }
}

# Cell centroid and spread of each lane
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set lane_area 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set sum_x 0.0
  set sum_y 0.0
  set area 0.0
  set points {}
  foreach inst [dict get $members $lane] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "[$inst getName] of lane $lane is not placed"
    }
    lassign [centre $inst] x y
    lappend points [list $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  }
  set count [llength $points]
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set square_x 0.0
  set square_y 0.0
  foreach point $points {
    lassign $point x y
    set square_x [expr {$square_x + ($x - $mean_x) ** 2}]
    set square_y [expr {$square_y + ($y - $mean_y) ** 2}]
  }
  dict set lanes $lane [dict create cells $count area $area x $mean_x y $mean_y \
                          spread_x [expr {sqrt($square_x / $count)}] spread_y [expr {sqrt($square_y / $count)}]]
  set lane_area [expr {$lane_area + $area}]
}

# Score pins of each lane
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set sum_x 0.0
  set sum_y 0.0
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    set bterm [$block findBTerm "score_tdata\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "score_tdata\[$bit\] has no placed pin"
    }
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict set lanes $lane pin_x [expr {$sum_x / $lane_bits}]
  dict set lanes $lane pin_y [expr {$sum_y / $lane_bits}]
}

# Order: lanes ranked by centroid x against their pins, which run in lane order
set by_x [lsort -real -index 1 [lmap lane [dict keys $lanes] {list $lane [dict get $lanes $lane x]}]]
set rank 0
foreach entry $by_x {
  dict set lanes [lindex $entry 0] rank $rank
  incr rank
}
set pins_by_x [lmap entry [lsort -real -index 1 [lmap lane [dict keys $lanes] {list $lane [dict get $lanes $lane pin_x]}]] {lindex $entry 0}]
set pins_in_order [expr {$pins_by_x eq [lsort -integer [dict keys $lanes]]}]
set inversions 0
set rank_square 0.0
set offset_sum 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  for {set other [expr {$lane + 1}]} {$other < $lane_count} {incr other} {
    if {[dict get $lanes $lane x] > [dict get $lanes $other x]} {
      incr inversions
    }
  }
  set pin_rank [lsearch $pins_by_x $lane]
  set rank_square [expr {$rank_square + ([dict get $lanes $lane rank] - $pin_rank) ** 2}]
  set offset_sum [expr {$offset_sum + abs([dict get $lanes $lane x] - [dict get $lanes $lane pin_x])}]
}
set spearman [expr {1.0 - 6.0 * $rank_square / ($lane_count * ($lane_count ** 2 - 1))}]

# Nets of the lanes
proc hpwl {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / $::dbu}]
}

proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Score path of a lane: from its pins through buffers, inverters and the
# pipeline registers (entered at D) to the first cell that is not one of them
proc score_nets {block lane} {
  global lane_bits owner
  set nets [dict create]
  set stack {}
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    lappend stack [list [[$block findBTerm "score_tdata\[$bit\]"] getNet] 0]
  }
  for {set index 0} {$index < [llength $stack]} {incr index} {
    lassign [lindex $stack $index] net registers
    if {$net eq "NULL" || [dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $owner $inst]} {
        continue
      }
      if {[sequential $inst]} {
        if {[[$iterm getMTerm] getName] ne "D" || $registers >= 4} {
          continue
        }
        set next [expr {$registers + 1}]
      } elseif {[single_input $inst]} {
        set next $registers
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend stack [list [$output getNet] $next]
        }
      }
    }
  }
  return [dict keys $nets]
}

# Nets that cross a lane's edge: an input has a load in the lane and its driver
# outside, an output its driver in the lane and a load outside
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set crossing(input,$lane) {}
  set crossing(output,$lane) {}
}
set total 0.0
set total_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set total [expr {$total + [hpwl $net]}]
  incr total_nets
  set driver none
  set loads {}
  set outside 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set lane [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : -1}]
    if {[$iterm isOutputSignal]} {
      set driver $lane
    } elseif {[$iterm isInputSignal]} {
      lappend loads $lane
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads -1
  }
  foreach lane [lsort -unique $loads] {
    if {$lane >= 0 && $lane != $driver} {
      lappend crossing(input,$lane) $net
    }
  }
  if {$driver ne "none" && $driver >= 0 && [llength [lsearch -all -exact -not $loads $driver]] > 0} {
    lappend crossing(output,$driver) $net
  }
}

set categories {score input output snapshot}
foreach category $categories {
  set union($category) [dict create]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach category $categories {
    set found($category) [dict create]
  }
  foreach net [score_nets $block $lane] {
    dict set found(score) $net 1
  }
  foreach category {input output} {
    foreach net $crossing($category,$lane) {
      dict set found($category) $net 1
    }
  }
  foreach inst [dict get $snapshots $lane] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set found(snapshot) [$iterm getNet] 1
      }
    }
  }
  foreach category $categories {
    set length 0.0
    foreach net [dict keys $found($category)] {
      set length [expr {$length + [hpwl $net]}]
      dict set union($category) $net 1
    }
    dict set lanes $lane $category [list [dict size $found($category)] $length]
  }
}

# Hot spots: cell area over 10 um windows of the core, less the macros in them
set window 10.0
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $window))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $window))}]
set cell_area [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] / $dbu + $column * $window}]
        set y0 [expr {[$core yMin] / $dbu + $row * $window}]
        set dx [expr {min($x0 + $window, [$box xMax] / $dbu) - max($x0, [$box xMin] / $dbu)}]
        set dy [expr {min($y0 + $window, [$box yMax] / $dbu) - max($y0, [$box yMin] / $dbu)}]
        if {$dx > 0 && $dy > 0} {
          set key "$column $row"
          dict set blocked $key [expr {([dict exists $blocked $key] ? [dict get $blocked $key] : 0.0) + $dx * $dy}]
        }
      }
    }
    continue
  }
  if {[$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [centre $inst] x y
  set key "[expr {int(($x - [$core xMin] / $dbu) / $window)}] [expr {int(($y - [$core yMin] / $dbu) / $window)}]"
  dict set cell_area $key [expr {([dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0) + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set densities {}
dict for {key area} $cell_area {
  set free [expr {$window * $window - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0.0)}]
  if {$free >= 0.5 * $window * $window} {
    lappend densities [list $key [expr {$area / $free}]]
  }
}
set densities [lsort -real -decreasing -index 1 $densities]
if {[llength $densities] == 0} {
  error "no cells in any window"
}
set over 0
foreach entry $densities {
  if {[lindex $entry 1] > 0.7} {
    incr over
  }
}

# Setup slack at SS on placement parasitics
set ::sdc_mode func
source constraints/$design.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timing path $args"
  }
  return [get_property $path slack]
}
set lane_worst 1e9
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set flops {}
  foreach inst [dict get $members $lane] {
    if {[sequential $inst]} {
      lappend flops [get_cells [$inst getName]]
    }
  }
  set into [worst_slack -to $flops]
  set from [worst_slack -from $flops]
  dict set lanes $lane slack [list $into $from]
  set lane_worst [expr {min($lane_worst, $into, $from)}]
}
set snapshot_flops [lmap inst [concat {*}[dict values $snapshots]] {get_cells [$inst getName]}]
set snapshot_worst [worst_slack -from $snapshot_flops]

# Report
puts [format "design %s: %d lane cells (%.0f um2), %d cells shared by lanes" $::env(CHECK_DB) [dict size $owner] $lane_area $shared]
puts ""
puts "lane  cells   area   x      y      spread_x spread_y pin_x  offset rank  score_um  input_um output_um snap_um  slack_in slack_out"
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set entry [dict get $lanes $lane]
  puts [format "%4d %6d %6.0f %6.1f %6.1f %8.1f %8.1f %6.1f %6.1f %4d %9.0f %9.0f %9.0f %8.0f %8.1f %8.1f" $lane \
          [dict get $entry cells] [dict get $entry area] [dict get $entry x] [dict get $entry y] \
          [dict get $entry spread_x] [dict get $entry spread_y] [dict get $entry pin_x] \
          [expr {[dict get $entry x] - [dict get $entry pin_x]}] [dict get $entry rank] \
          [lindex [dict get $entry score] 1] [lindex [dict get $entry input] 1] [lindex [dict get $entry output] 1] \
          [lindex [dict get $entry snapshot] 1] {*}[dict get $entry slack]]
}
puts ""
puts "lanes west to east: [lmap entry $by_x {lindex $entry 0}]"
puts "score pins west to east by lane: $pins_by_x[expr {$pins_in_order ? {} : { (not in lane order)}}]"
puts [format "order: %d of %d lane pairs inverted, rank correlation %.3f, mean |centroid x - pin x| %.1f um" \
        $inversions [expr {$lane_count * ($lane_count - 1) / 2}] $spearman [expr {$offset_sum / $lane_count}]]
foreach category $categories {
  set length 0.0
  foreach net [dict keys $union($category)] {
    set length [expr {$length + [hpwl $net]}]
  }
  puts [format "hpwl %-8s %6d nets %10.0f um" $category [dict size $union($category)] $length]
}
puts [format "hpwl total    %6d nets %10.0f um" $total_nets $total]
lassign [lindex $densities 0] peak_key peak
lassign $peak_key column row
puts [format "cell density over %.0f um windows: peak %.1f%% at (%.0f, %.0f) um, %d windows over 70%%" $window [expr {100.0 * $peak}] \
        [expr {[$core xMin] / $dbu + $column * $window}] [expr {[$core yMin] / $dbu + $row * $window}] $over]
puts [format "setup slack: lanes %.1f ps, snapshot to merge %.1f ps, design %.1f ps, tns %.1f ps" \
        $lane_worst $snapshot_worst [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
