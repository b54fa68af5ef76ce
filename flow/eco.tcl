# Timing ECO on the routed database: repair at SS and FF on extracted parasitics, and fresh global routes
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views
read_db [stage_db 11_droute]
apply_dont_use
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
source $platform/setRC.tcl
# The input ports' hold margin of the global route stage, for the same reason
set_input_delay {*}$core_outside -min -40 -add_delay [concat $npu_inputs $core_scan_in]
set_input_delay {*}$audio_outside -min -40 -add_delay [get_ports {transcript_ready scan_in[15]}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set reports $build_dir/$design/reports
set block [ord::get_db_block]

# A net that has an instance's name loses its parasitics in the SPEF reader,
# which takes NAME:N for a pin of the instance.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build_dir/$design/11_droute.spef
write_spef $spef
# Estimates first, then the SPEF over them. The SPEF then times every net that
# the repair leaves alone, and a net that it changes is estimated again from
# placement. Without an estimate, every changed net had no wire at all.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1 > $reports/eco_slack.txt
report_worst_slack -min -digits 1 >> $reports/eco_slack.txt
report_tns -max -digits 1 >> $reports/eco_slack.txt
report_tns -min -digits 1 >> $reports/eco_slack.txt

# Overfull bins are thinned out ahead of the repair, which then times the
# moved cells' nets from placement estimates
source [file dirname [info script]]/spread.tcl
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $spread_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach blockage $spread_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells that exist now stay where they are, so that the repaired timing holds.
# Only the repair's new and resized cells are legalized.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slew first, since the router's detours leave long nets that the estimate
# at global route did not see
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
report_worst_slack -max -digits 1 >> $reports/eco_slack.txt
report_worst_slack -min -digits 1 >> $reports/eco_slack.txt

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

# Every signal net is routed again from fresh guides. An incremental global
# route on the database read back gave guides for every net, and the router
# then laid new wires over the old ones (2.6 million markers, memory full).
# Detailed routing runs in a session of its own, without the timing data,
# because it alone takes 37 GB.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] cells added or resized, $rerouted nets routed again"
# Overflow that remains goes on to detailed routing, whose report shows where.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt
global_connect
write_db [stage_db 12_eco_groute]
