# Detailed routing along the global routes' guides
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db [stage_db 10_groute]
set reports $build_dir/$design/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The router keeps trying up to its 64th pass while violations remain. In the
# first full run the count fell to 16 by the eighth pass and then stayed, at
# about two minutes a pass, so it stops there and the rest is read from the
# report.
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter 8 -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

write_db [stage_db 11_droute]
