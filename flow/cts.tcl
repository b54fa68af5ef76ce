# Clock trees, the macros' branch, the scan-enable tree and timing repair at SS and FF
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views
read_db [stage_db placed]
apply_dont_use
set ::sdc_mode func
source constraints/$design.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set reports $build_dir/$design/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunk and upper levels run. The
# platform's default assumes 51 ohm/um, well above M5's 19.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off clk: [llength $macro_clocks]"

# Tree from the west-edge port. The builder puts its root buffer at the
# registers' centre and buffers the wire from the port to it, which gives the
# trunk. Gated branches are balanced against free ones only when the builder
# finds the nets itself, so no -clk_nets list is given. No clock net gets a
# non-default rule: ASAP7's width tables have no double width on M2 to M7,
# and the doubled spacing on the root nets still left "Rect Only" markers at
# their pins after detailed routing.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none

# Trunk: every net from the port down to the first net that fans out
set trunk_net $clock_net
set trunk_nets {}
while {1} {
  lappend trunk_nets $trunk_net
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    break
  }
  set trunk_net [$output getNet]
}
puts "clk trunk: [llength $trunk_nets] nets, ending on [$trunk_net getName]"
detailed_placement

# From here on clocks are propagated and port budgets count from the tree.
set ::clock_tree_built 1
source constraints/$design.sdc
estimate_parasitics -placement
report_worst_slack -max

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of the registers that a net reaches through buffers and
# inverters. Clock gates
# are collected apart, since their registers hang on trees of their own.
proc tree_sinks {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match *INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

proc median_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [rise_arrival [sta::find_pin [$iterm getName]]]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Registers behind a macro's inputs, through at most two gates. Deeper paths
# have delay to spare for hold and would only hide the near drivers. Buffers
# that repair added count as wire.
proc fanin_registers {macro {gate_limit 2}} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![string match ICG* $master]} {
          lappend found $inst
        }
        continue
      }
      set step [expr {[string match BUF* $master] || [string match HB* $master] ? 0 : 1}]
      if {$depth + $step > $gate_limit} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [list [$input getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  if {![llength $found] && $gate_limit < 4} {
    return [fanin_registers $macro [expr {$gate_limit + 1}]]
  }
  if {![llength $found]} {
    error "no register within four gates of the inputs of macro [$macro getName]"
  }
  return [lsort -unique $found]
}

# Worst lead of a macro's clock over the registers that feed it
proc macro_lead {macro_clocks} {
  report_worst_slack -max
  set worst 1e9
  foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    set drivers {}
    foreach register [fanin_registers $macro] {
      lappend drivers [rise_arrival [sta::find_pin [[$register findITerm CLK] getName]]]
    }
    set arrival [rise_arrival [sta::find_pin [$iterm getName]]]
    set lead [expr {[tcl::mathfunc::min {*}$drivers] - $arrival}]
    puts [format "macro %s at %.1f ps leads its drivers by %.1f ps" [$macro getName] $arrival $lead]
    set worst [expr {min($worst, $lead)}]
  }
  return $worst
}

proc earliest_driver {macro} {
  set drivers {}
  foreach register [fanin_registers $macro] {
    lappend drivers [rise_arrival [sta::find_pin [[$register findITerm CLK] getName]]]
  }
  return [tcl::mathfunc::min {*}$drivers]
}

# Gated branches. The builder starts each gate's tree at the gate and leaves
# its registers ahead of the free ones. Buffers ahead of the gate's clock pin
# bring each branch's median to the free registers' median, one buffer a round
# while a branch is more than half a buffer early.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_index 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  lassign [tree_sinks $clock_net] free_registers gates
  set free_median [median_arrival $free_registers]
  set added 0
  foreach gate $gates {
    set gated_registers [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
    set early [expr {$free_median - [median_arrival $gated_registers]}]
    puts [format "round %d: gate %s, %d registers, %.1f ps early" $round [$gate getName] \
            [llength $gated_registers] $early]
    if {$early < 10.0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set upstream [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_cell clk_gate_delay_$delay_index]
    set delayed [odb::dbNet_create $block clk_gate_delayed_$delay_index]
    $delayed setSigType CLOCK
    incr delay_index
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    incr added
  }
  detailed_placement
  if {$added == 0} {
    break
  }
}

# Port registers. Sign-off allows 5% of the period (62.5 ps) between a port
# register's clock and the mean of its clock's port registers, and the tree
# stage aims at 45 ps to leave room for the estimate's error. Registers near
# the root come out early, so each one more than 45 ps early gets delay
# buffers on its own clock pin. A late register would need a new leaf, which
# this does not build, so it is only reported.
set port_window_ps 45.0
set delay_step_ps 25.0
proc port_registers {block patterns} {
  global audio_chain
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in [list "scan_in\[$audio_chain\]" "scan_out\[$audio_chain\]"]} {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen {}
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] ni {CLK SE} && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst
          }
          continue
        }
        if {$depth >= 2 || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($inward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc insert_clock_delay {block pin count prefix} {
  global delay_cell delay_index
  lassign [[$pin getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set upstream [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_cell ${prefix}_$delay_index]
    set delayed [odb::dbNet_create $block ${prefix}_net_$delay_index]
    incr delay_index
    $delayed setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $delayed
    $pin disconnect
    $pin connect $delayed
  }
}

proc balance_port_registers {block registers} {
  global port_window_ps delay_step_ps
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set arrivals {}
    foreach inst $registers {
      dict set arrivals $inst [rise_arrival [sta::find_pin [[$inst findITerm CLK] getName]]]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set added 0
    set late 0
    dict for {inst arrival} $arrivals {
      set early [expr {$mean - $arrival}]
      if {$early > $port_window_ps} {
        set count [expr {max(1, int(round(($early - 10.0) / $delay_step_ps)))}]
        insert_clock_delay $block [$inst findITerm CLK] $count clk_port_delay
        incr added $count
      } elseif {-$early > $port_window_ps} {
        incr late
      }
    }
    puts [format "port round %d: %d port registers, mean %.1f ps, %d delay buffers added, %d late by more than %.0f ps" \
            $round [llength $registers] $mean $added $late $port_window_ps]
    detailed_placement
    if {$added == 0} {
      break
    }
  }
}

set clk_port_patterns {score_* state_out_* state_in_* scan_in* scan_out*}
balance_port_registers $block [port_registers $block $clk_port_patterns]

# Macro branch. The 13 macros hang on a branch of their own from the end of
# the trunk: a root buffer there, then for each macro a chain of repeaters
# about 80 um apart that starts beside the root, runs along the row to the
# macro's pin column and then along the column, and ends on a tap beside the
# clock pin. The chains are made of cell delays, so the branch speeds up at FF
# as the register tree does. Taps hung on the root nets by long wires kept
# banks 0 to 2 short of the FF floor. The repeaters are SLVT, since in LVT a
# hop took 42 ps at SS and the records macro, 266 um from the root, could not
# lead its drivers by 92 ps.
set repeater_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set repeater_pitch_um 80.0
set branch_index 0
proc add_clock_buffer {block master x y input} {
  global branch_index
  set buffer [odb::dbInst_create $block $master clk_macro_branch_$branch_index]
  set output [odb::dbNet_create $block clk_macro_branch_net_$branch_index]
  incr branch_index
  $output setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set trunk_driver ""
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_driver [$iterm getInst]
  }
}
if {$trunk_driver eq ""} {
  error "the trunk's last net [$trunk_net getName] has no driving buffer"
}
lassign [$trunk_driver getLocation] root_x root_y
set branch_root [add_clock_buffer $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $root_x $root_y $trunk_net]
foreach iterm $macro_clocks {
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set run_x [expr {abs($pin_x - $root_x) / double($dbu)}]
  set run_y [expr {abs($pin_y - $root_y) / double($dbu)}]
  set steps [expr {max(1, int(ceil(($run_x + $run_y) / $repeater_pitch_um)))}]
  set net $branch_root
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {($run_x + $run_y) * $step / double($steps)}]
    if {$along <= $run_x} {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $along * $dbu}]
      set y $root_y
    } else {
      set x $pin_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($along - $run_x) * $dbu}]
    }
    set net [add_clock_buffer $block $repeater_cell $x $y $net]
  }
  $iterm connect $net
  puts [format "macro %s: %d repeaters over %.0f um from %s" [[$iterm getInst] getName] [expr {$steps + 1}] \
          [expr {$run_x + $run_y}] [$trunk_net getName]]
}
detailed_placement

# Macro window. Each macro must lead the registers that drive it by 92 to
# 150 ps at SS and by 45 ps at FF (the plan, "Clock tree"). The chains
# are trimmed at SS with delay buffers ahead of each tap, aiming at the middle
# of the window, and a trim moves only its own macro.
set window_low_ps 110.0
set window_high_ps 135.0
set window_target_ps 122.0
proc macro_tap {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "macro clock pin [$iterm getName] has no driver"
}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set changed 0
  foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    set arrival [rise_arrival [sta::find_pin [$iterm getName]]]
    set lead [expr {[earliest_driver $macro] - $arrival}]
    if {$lead >= $window_low_ps && $lead <= $window_high_ps} {
      continue
    }
    set tap_input [[macro_tap $iterm] findITerm A]
    set shift [expr {$lead - $window_target_ps}]
    if {$shift > 0} {
      set count [expr {max(1, int(round($shift / $delay_step_ps)))}]
      insert_clock_delay $block $tap_input $count clk_macro_delay
      set action "$count delay buffers added"
    } else {
      set removed 0
      while {$removed * $delay_step_ps < -$shift - $delay_step_ps / 2} {
        set driver ""
        foreach candidate [[$tap_input getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![string match clk_macro_delay_* [$driver getName]]} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        set delayed [$tap_input getNet]
        $tap_input disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $delayed
        $tap_input connect $upstream
        incr removed
      }
      if {$removed == 0} {
        puts [format "window round %d: macro %s leads by %.1f ps with no trim left" $round [$macro getName] $lead]
        continue
      }
      set action "$removed delay buffers removed"
    }
    incr changed
    puts [format "window round %d: macro %s leads by %.1f ps, %s" $round [$macro getName] $lead $action]
  }
  detailed_placement
  if {$changed == 0} {
    break
  }
}

estimate_parasitics -placement
set lead [macro_lead $macro_clocks]
puts [format "macro branch: worst lead %.1f ps (SS)" $lead]

# Scan chains in clock-tree order. Placement stitched each chain along a
# serpentine of bands, which pairs flops on far branches of the tree, and every
# such pair's hold then carries the derate on both unshared branches. Within
# each chain the flops are put in the order in which a depth-first walk of the
# tree reaches their leaf nets, so that neighbours in a chain share all of the
# tree but its last stage. The chains keep their flops, ports and lengths.
proc tree_leaf_order {clock_net} {
  set order {}
  set index 0
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set order [$net getName] $index
    incr index
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach output {Y GCLK} {
        set pin [$inst findITerm $output]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ([string match BUF* $master] || [string match *INV* $master] || [string match ICG* $master])} {
          lassign [$inst getLocation] x y
          lappend children [list [$pin getNet] $x $y]
        }
      }
    }
    # Children in reverse of a sweep from the west, so that the walk visits them west to east
    foreach child [lsort -integer -decreasing -index 1 $children] {
      lappend pending [lindex $child 0]
    }
  }
  return $order
}

proc scan_next {net} {
  # The scan input that a net reaches, through the buffers that repair put on it
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set leaf_order [tree_leaf_order $clock_net]
set audio_net [[$block findBTerm audio_clk] getNet]
dict for {name index} [tree_leaf_order $audio_net] {
  dict set leaf_order $name [expr {1000000 + $index}]
}
proc reaches_port {inst} {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [reaches_port [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set restitched 0
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set si [scan_next $net]
    if {$si eq ""} {
      break
    }
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan chain $chain: no flop reached from scan_in\[$chain\]"
  }
  set keyed {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_order [$leaf getName]]} {
      error "scan flop [$inst getName] hangs on [$leaf getName], which no clock tree reaches"
    }
    lassign [$inst getLocation] x y
    lappend keyed [list [dict get $leaf_order [$leaf getName]] $x $y $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {lindex $entry 3}]

  # The last flop reaches scan_out directly or through buffers: that load
  # moves to the new last flop.
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set tail_ports [$tail_net getBTerms]
  set tail_loads {}
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [reaches_port [$iterm getInst]]} {
      lappend tail_loads $iterm
    }
  }
  if {[llength $tail_ports] + [llength $tail_loads] != 1} {
    error "scan chain $chain: the last flop does not reach scan_out\[$chain\] by one path"
  }
  foreach item [concat $tail_loads $tail_ports] {
    $item disconnect
  }

  # The chain's head stays where the port and its buffers bring it
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach item [concat $tail_loads $tail_ports] {
    $item connect $previous
  }
  incr restitched [llength $ordered]
  puts "scan chain $chain: [llength $ordered] flops restitched in clock-tree order"
}

# Repair buffers left on the old scan hops drive nothing now
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan: $restitched flops restitched, $removed unloaded buffers removed"

# Scan enable. Repair after placement buffered scan_en for slew alone, which
# left repeater nets of 50 loads and more spread over the die. Once the chains
# are in their final order it is built again as a tree of at most 32 loads a
# leaf buffer and 8 an upper one, each group cut along its longer side into
# as many parts as the limit needs. The repairs at global routing buffer and
# size its long upper nets with the test controls free.
set scan_enable_fanout 32
set scan_enable_upper_fanout 8
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_sinks {}
set old_buffers {}
set pending [list $scan_enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_enable_sinks $iterm
    }
  }
}
if {[llength $scan_enable_sinks] == 0} {
  error "scan_en reaches no load"
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc split_groups {items limit} {
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {int(round([llength $sorted] * ($count / 2) / double($count)))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]]
}

set items {}
foreach iterm $scan_enable_sinks {
  lassign [box_center [$iterm getBBox]] x y
  lappend items [list $x $y $iterm]
}
set scan_enable_index 0
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set master $leaf_master
set limit $scan_enable_fanout
while {[llength $items] > 1} {
  set next {}
  foreach group [split_groups $items $limit] {
    set x [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$scan_enable_index]
    set net [odb::dbNet_create $block scan_enable_net_$scan_enable_index]
    incr scan_enable_index
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set items $next
  set master $upper_master
  set limit $scan_enable_upper_fanout
}
foreach item $items {
  [lindex $item 2] disconnect
  [lindex $item 2] connect $scan_enable_net
}
puts "scan_en: [llength $scan_enable_sinks] loads, [llength $old_buffers] repair buffers replaced by a tree of $scan_enable_index"
detailed_placement

# The restitched chains end on other flops, so the port registers are
# balanced again
balance_port_registers $block [port_registers $block $clk_port_patterns]

# Setup, then hold, at both corners
# No hold margin here: global routing repairs hold again on the routes' parasitics.
estimate_parasitics -placement
repair_timing -setup -verbose
repair_timing -hold -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Timing at both corners with placement parasitics
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1 > $reports/cts_slack.txt
report_tns -max -digits 1 >> $reports/cts_slack.txt
report_worst_slack -min -digits 1 >> $reports/cts_slack.txt
report_tns -min -digits 1 >> $reports/cts_slack.txt
report_clock_skew -digits 1 >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
puts [exec cat $reports/cts_slack.txt]

global_connect
write_db [stage_db 9_cts]
