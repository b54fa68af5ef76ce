# Detailed routing of the timing ECO's database
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db [stage_db 12_eco_groute]
set reports $build_dir/$design/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 8 -verbose 1
puts "eco: [detailed_route_num_drvs] violations after routing"

write_db [stage_db 12_eco]
