# Abstract of the final database for the chip's floorplan and routing
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(HANDOFF_VIEWS)/$design.lef

# write_abstract_lef obstructs the die's bounding box on every layer, notch
# included. Each obstruction is redrawn as the L-shaped outline, so that the
# chip sees the notch free on every layer. SIZE stays the bounding box, since
# LEF has no outline polygon other than an OVERLAP obstruction, and the kit's
# technology LEF defines no OVERLAP layer.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [format %.3f [expr {double([$point getX]) / $dbu}]] [format %.3f [expr {double([$point getY]) / $dbu}]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
if {[llength $outline] != 12} {
  error "die is not L-shaped: $outline"
}

set bloated $lef.bloated
write_abstract_lef -bloat_occupied_layers $bloated
set channel [open $bloated]
set lines [split [read $channel] "\n"]
close $channel
file delete $bloated

set output {}
set in_obstruction 0
set redrawn 0
set layers 0
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s+RECT\s} $line]} {
    set line "     POLYGON $outline ;"
    incr redrawn
  } elseif {$in_obstruction && [regexp {^\s+LAYER\s+\S+\s*;\s*$} $line]} {
    incr layers
  } elseif {$in_obstruction} {
    error "unexpected line in the abstract's obstructions: $line"
  }
  lappend output $line
}
if {$redrawn == 0 || $redrawn != $layers} {
  error "expected one box on each obstructed layer: $redrawn boxes on $layers layers"
}
set channel [open $lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "abstract: outline $outline, $redrawn layers obstructed"
