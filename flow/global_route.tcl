# Global routing on the signal layers, with the congestion report and timing at SS and FF
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views
read_db [stage_db 9_cts]
apply_dont_use
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
source $platform/setRC.tcl
set reports $build_dir/$design/reports

# Hold margin at the input ports, for the flow's repair only. In the second
# full run sign-off's extracted clock tree put the input ports' registers
# later, against the mean arrival that the input budgets count from, than
# this stage's estimate did, and 386 input paths missed hold at SS by up to
# 44 ps. Repair here keeps 45 ps at the inputs: their minimum delay is taken
# 25 ps below the budget, and the hold repair below keeps 20 ps everywhere.
set_input_delay {*}$core_outside -min -25 -add_delay [concat $npu_inputs $core_scan_in]
set_input_delay {*}$audio_outside -min -25 -add_delay [get_ports {transcript_ready scan_in[15]}]

# The score_tlast input buffer stands at its pin and drives a 19 fF wire to
# ingest.port_last alone. Hold repair never mended that register (-8.8 ps
# left in the fifth full run, where the hold margin asks for +20), so it gets
# a buffer beside it here, which takes 17 ps of its miss before repair.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_last [get_cells ingest.port_last\$_DFF_P_]
set box [[sta::sta_to_db_inst $port_last] getBBox]
insert_buffer -load_pins [get_pins ingest.port_last\$_DFF_P_/D] \
  -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] -buffer_name port_last_hold -net_name port_last_hold \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
detailed_placement

# Layers and capacity. At an adjustment of 0.25, ten rip-up rounds left 20
# gcells of overflow at the predictor banks' east edge, where their read-data
# pins leave, and the repair's final incremental route had not ended after 45
# minutes. Fifty rounds cleared the overflow with detours that cost 560 ps of
# setup before repair, and the final route then ran 16 minutes without ending.
# At 0.15 the first route has no overflow after 2.4 minutes and reads -34 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# A run that is not converging stops early with its congestion report, so
# that the cause can be read from the map instead of waiting it out.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

# Repair on the routes' parasitics. The router follows every net that the
# repairs touch and routes it again once the new cells are legal.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# Detailed routing lengthens wires. In the fourth full run the routed slew of
# pins above 150 ps was at the median 1.01 times this stage's estimate, and
# 1.25 times or more on 1.7% of them. With repair aimed at 288 ps (10% under
# sign-off's 320 ps), 70 of the 524 pins between 245 and 288 ps went over the
# limit once routed, and at 256 ps only 8 of 660 would have. So repair keeps
# a 20% slew margin.
# Loads grow too. Of the drivers that this stage's estimate put at a quarter
# of their capacitance limit or more, the routed load was 1.25 times the
# estimate or more on 1.8% and 1.10 times or more on 14.7%. No driver came
# near its limit in that run, but an SLVT AOI21x1 reaches its limit before
# the slew aim, so repair keeps a 20% capacitance margin as well.
# The test controls are free meanwhile, so that scan_en's repeaters are sized
# for their routed loads too. Sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -verbose
# Detailed routing takes hold further down than this stage's estimate. In the
# clock-window trial repair here left -10.5 ps, the routed extraction read
# -25.7 ps, and the ECO after routing had 1,035 endpoints to mend, which made
# its routing window the whole die. So repair keeps the 5 ps margin of every
# hold repair plus that 15 ps shift.
# The repair mends one endpoint a pass, worst first, and each pass takes
# about 2 s here. After the clock tree some 10,000 endpoints lie below the
# margin, most of them input registers and the lanes' snapshot registers,
# so the repair had not ended after 65 minutes in the fifth full run. It is
# bounded at 3% of the instances in buffers (about 3,200), and what it leaves
# is mended after routing. The bound ends the repair with RSZ-0060, an error,
# which is taken as the normal end here.
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 3 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer bound: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt
check_placement -verbose

# Timing at both corners on the routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_slack.txt
report_tns -max -digits 1 >> $reports/groute_slack.txt
report_worst_slack -min -digits 1 >> $reports/groute_slack.txt
report_tns -min -digits 1 >> $reports/groute_slack.txt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/groute_slack.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/groute_slack.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
puts [exec cat $reports/groute_slack.txt]

write_db [stage_db 10_groute]
write_guides $build_dir/$design/10_groute.guide
