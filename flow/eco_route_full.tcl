# Routed ECO in one session: the edits of flow/eco_route.tcl, then the touched
# nets' global routes and the detailed router on the whole design
#
# The detailed router sees every kept wire as the design's own and judges the
# new ones against it, and its repair may route a few neighbouring nets again.
# The global router takes only the touched nets (grt::add_net_to_route), so
# every other net keeps its guides.
source [file dirname [info script]]/eco_route.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set routed_nets 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    grt::add_net_to_route $net
    incr routed_nets
  }
}
global_route -verbose
set unguided {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "eco_route_full: [llength $unguided] of $routed_nets touched nets got no global route: [lrange $unguided 0 9]"
}

# The detailed router can stop with DRT-1231, a pin without an access point,
# on a net that the edits did not touch. Such a net is named in the stage's
# ECO_FREE_NETS file, and loses its wire like a touched one.
detailed_route -output_drc ${eco_root}_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route_full: $routed_nets nets routed, detailed route of the whole design, $violations violations"
# The routed database is kept under its own name, so that a route with
# violations left can still be read once make has removed the failed result.
write_db ${eco_root}_routed.odb
if {$violations > 0} {
  if {$::env(ECO_KEEP_MARKERS) ne "1"} {
    error "eco_route_full: $violations violations left, see ${eco_root}_drc.rpt and ${eco_root}_routed.odb"
  }
  puts "eco_route_full: ECO_KEEP_MARKERS is 1, so the output keeps the $violations violations of ${eco_root}_drc.rpt"
}
file copy -force ${eco_root}_routed.odb $::env(ECO_OUTPUT)
