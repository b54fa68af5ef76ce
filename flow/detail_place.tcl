# Electrical repair, detailed placement and the placed timing report at SS
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 7_global]
# A soft blockage over a bank channel steers global placement only: it is
# taken off here, so that repair's buffers and the legalizer may use the channel.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
apply_dont_use
set ::sdc_mode func
source constraints/$design.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set reports $build_dir/$design/reports

# Port buffers and electrical repair on placement parasitics. The test
# controls are released from case analysis meanwhile, or their nets (scan_en
# reaches every scan flop) would be left unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Legal placement, setup repair on it, and legal again
set_placement_padding -global -left 1 -right 1
# Repair buffers a wire that crosses the abutting banks over the macros, up to
# 26 um from a free row. The legalizer's default reach (27 um, 500 sites or
# 100 rows) failed there once the bank channels were kept sparse.
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
repair_timing -setup -verbose
repair_design
detailed_placement -max_displacement {60 60}
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Timing at SS with placement parasitics
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1 > $reports/placed_slack.txt
report_tns -digits 1 >> $reports/placed_slack.txt
report_worst_slack -min -digits 1 >> $reports/placed_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
puts [exec cat $reports/placed_slack.txt]

global_connect
write_db [stage_db placed]
write_verilog $build_dir/$design/placed.v
