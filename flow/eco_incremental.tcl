# Second timing ECO round on the routed database: repair on the extracted
# parasitics of the first round's routes, and new routes only for the nets
# that the repair changes.
#
# The first round (flow/eco.tcl) routes every net again, so the clock nets and
# every other wire move, and the hold that it repaired on the old routes moved
# with them (fourth full run: +10.0 ps after its repair, -13.5 ps after its
# route). Here the routes of untouched nets stay as they are.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_db 12_eco]
apply_dont_use
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
source $platform/setRC.tcl
# The input ports' hold margin of the global route stage and of the first round
set_input_delay {*}$core_outside -min -40 -add_delay [concat $npu_inputs $core_scan_in]
set_input_delay {*}$audio_outside -min -40 -add_delay [get_ports {transcript_ready scan_in[15]}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set reports $build_dir/$design/reports
set block [ord::get_db_block]

# Names that the SPEF reader would take for instance pins (see flow/eco.tcl)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco_incremental: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# The global router needs the routing state of every net before it can route
# some of them incrementally. The same placement and settings as the first
# round's global route give the same guides, along which the existing wires lie.
global_route -congestion_iterations 10 -allow_congestion -verbose
global_route -start_incremental

# Parasitics of the first round's routes; changed nets are estimated from
# placement (see flow/eco.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build_dir/$design/12_eco.spef
write_spef $spef
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set slack_report $reports/eco_incremental_slack.txt
report_worst_slack -max -digits 1 > $slack_report
report_worst_slack -min -digits 1 >> $slack_report
report_tns -max -digits 1 >> $slack_report
report_tns -min -digits 1 >> $slack_report

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Net to pins before the repair, so that a net whose pins change is known
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# Slew with the test controls free, since the func mode's constants hid the
# scan enable's long nets from the first round (52 SE pins at 364 ps)
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose
report_check_types -max_slew -max_capacitance -violators > $reports/eco_incremental_electrical.txt
report_worst_slack -max -digits 1 >> $slack_report
report_worst_slack -min -digits 1 >> $slack_report

# Only new and resized cells are legalized; the rest stay where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires go from every net whose pins changed, and from every net of a cell
# that a changed cell now abuts: the router can find no access to such a
# neighbour's pin on its old wire (DRT-1231 on untouched nets, as described
# for ECOs on this kit).
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    dict set reroute $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
# Cells by 2 um bin, then the neighbours of each changed cell: half a micron
# to each side in its row, and the rows above and below
set bin 2000
array unset cells_in
array set cells_in {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      lappend cells_in($bx,$by) $inst
    }
  }
}
set neighbour_nets 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 500}]
  set x1 [expr {[$box xMax] + 500}]
  set y0 [expr {[$box yMin] - 1}]
  set y1 [expr {[$box yMax] + 1}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists cells_in($bx,$by)]} {
        continue
      }
      foreach other $cells_in($bx,$by) {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          # A clock net keeps its wire, so that the clock arrivals stay
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
              || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          if {![dict exists $reroute [$net getName]]} {
            dict set reroute [$net getName] 1
            incr neighbour_nets
          }
        }
      }
    }
  }
}
set destroyed 0
dict for {name unused} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_incremental: [llength $changed] cells added or resized, [dict size $reroute] nets to route again ($neighbour_nets of them beside a changed cell), $destroyed wires removed"
puts "eco_incremental: [expr {[llength [$block getNets]] - $destroyed}] nets keep their wires"

global_route -end_incremental -congestion_report_file $reports/eco_incremental_congestion.rpt
global_connect
write_db [stage_db 12_eco2_groute]
