# Routed ECO, routing: the nets of one scratch design routed around its held wires
#
# The scratch design is read from DEF. Read from a database written by the
# router earlier, the router crashed after routing while it stored its pin
# access points (dbITerm::setAccessPoint in updateDbAccessPoints).
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views

set pass $::env(ECO_PASS)
read_def $pass.def
set block [ord::get_db_block]
set stream [open $pass.routes]
set routes [split [string trim [read $stream]] \n]
close $stream

# The global router counts only supply nets' special wires against its
# capacity. Every held wire is also laid down as a blockage for global routing
# alone, so that the guides go where the router has room. Without them the
# guides crossed tracks that held wires filled.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
    dict set routing_layers [$layer getName] 1
  }
}
set held_blockages {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[dict exists $routing_layers [$layer getName]]} {
            lappend held_blockages [odb::dbObstruction_create $block $layer [expr {[$shape xMin] + $x}] \
              [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
          }
        }
      } elseif {[dict exists $routing_layers [[$box getTechLayer] getName]]} {
        lappend held_blockages [odb::dbObstruction_create $block [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
global_route -congestion_iterations 10 -verbose
foreach blockage $held_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "eco_route_detail: [llength $held_blockages] held shapes blocked global routing"

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    if {[lsearch -exact $routes [$net getName]] < 0} {
      error "eco_route_detail: net [$net getName] has guides but is not to be routed"
    }
    incr guided
  }
}
puts "eco_route_detail: $guided of [llength $routes] nets have guides"

# The router's pass on stubborn tiles, which widens its search past the
# guides, is what clears the last markers here. It grew by about 2 GB for each
# tenth of the die that it walked (8 to 21 GB on the full die), so the scratch
# designs are cut down to their windows and the passes are capped.
set iterations 20
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -output_drc ${pass}_drc.rpt -droute_end_iter $iterations -verbose 1
puts "eco_route_detail: [detailed_route_num_drvs] violations"
write_db ${pass}_routed.odb
