# Detailed routing along the global routes' guides
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views

# The timing ECO routes its own database through this script too.
set route_from 10_groute
set route_to 11_droute
set drc_report droute_drc.rpt
if {[info exists ::env(ROUTE_STAGE)] && $::env(ROUTE_STAGE) eq "eco"} {
  set route_from 12_eco_groute
  set route_to 12_eco
  set drc_report eco_drc.rpt
}
read_db [stage_db $route_from]
set reports $build_dir/$design/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The router keeps trying up to its 64th pass while violations remain. In the
# first full run the count fell to 16 by the eighth pass and then stayed, at
# about two minutes a pass, so it stops there and the rest is read from the
# report.
detailed_route -output_drc $reports/$drc_report -droute_end_iter 8 -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

write_db [stage_db $route_to]
