# Pins: scores on the notch's horizontal edge, states on its vertical edge, the rest west
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 3_macros]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die corners: (0 0) (east 0) (east notch_south) (notch_west notch_south) (notch_west north) (0 north)
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
set xs [lsort -real -unique [lmap corner $corners {lindex $corner 0}]]
set ys [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
  error "die is not the planned L shape: $corners"
}
lassign $xs west notch_west east
lassign $ys south notch_south north

set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.4

proc on_track {layer value} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus {pattern} {
  set names [lmap term [get_ports $pattern] {get_property $term name}]
  return [lsort -dictionary $names]
}

# Spreads pins evenly from one end of an edge to the other, alternating layers.
# The last argument names the side of the edge on which the die lies.
proc spread {names layers from to at inside} {
  global pin_width pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [dict get $pin_width $layer]
    switch $inside {
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$at - $pin_depth / 2}]] -pin_size [list $width $pin_depth] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$at + $pin_depth / 2}] $along] -pin_size [list $pin_depth $width] }
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$at - $pin_depth / 2}] $along] -pin_size [list $pin_depth $width] }
    }
    incr index
  }
}

# Scores: controls at the notch corner, then the lanes' log-probabilities in lane order
set corner_gap 2.0
set score_pins [concat [bus {score_tvalid score_tready score_tlast score_tdest* score_tuser*}] [bus score_tdata*]]
spread $score_pins $score_pin_layers [expr {$notch_west + $corner_gap}] [expr {$east - $corner_gap}] $notch_south south

# States: the outgoing stream lower, the returning stream above it
set state_out_pins [concat [bus state_out_tdata*] [bus {state_out_tvalid state_out_tready state_out_tlast state_out_tdest* state_out_tuser*}]]
set state_in_pins [concat [bus {state_in_tvalid state_in_tready state_in_tlast state_in_tdest*}] [bus state_in_tdata*]]
spread [concat $state_out_pins $state_in_pins] $state_pin_layers [expr {$notch_south + $corner_gap}] [expr {$north - $corner_gap}] $notch_west west

# West edge strip: transcript low, clocks and resets in the middle, scan above
set west_pins [concat [bus transcript_data*] [bus {transcript_valid transcript_ready}] \
                 {audio_rst_n audio_clk clk rst_n} [bus {scan_en scan_mode}] [bus scan_in*] [bus scan_out*]]
spread $west_pins $west_pin_layers [expr {$south + 0.48 * ($north - $south)}] [expr {$north - $corner_gap}] $west east

# Every port placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
puts "pins placed: [llength [$block getBTerms]]"

write_db [stage_db 4_pins]
