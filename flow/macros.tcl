# Macro placement: predictor banks in stream columns south-west, back-pointer rings north-west, records east
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 2_floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc put {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# Predictor banks, 2 x stream + bank in name order. Each stream has a column
# of its own: its two banks stacked, both MY, so that their pins face east into
# a channel that carries that stream's pins alone and opens north towards the
# gather. The next column's banks show the channel their pinless backs.
set banks [macros_of fakeram7_64x256]
if {[llength $banks] != 8} {
  error "expected 8 fakeram7_64x256, found [llength $banks]"
}
lassign [macro_size fakeram7_64x256] bank_width bank_height
set column_pitch [expr {$bank_width + $bank_channel}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set x [expr {$core_west + ($index / 2) * $column_pitch}]
  set y [expr {$core_south + ($index % 2) * ($bank_height + $bank_stack_gap)}]
  put $name $x $y MY
}

# Back-pointer rings against the north edge, in facing pairs
set rings [macros_of fakeram_256x128]
if {[llength $rings] != 4} {
  error "expected 4 fakeram_256x128, found [llength $rings]"
}
lassign [macro_size fakeram_256x128] ring_width ring_height
# place_macro moves a macro's pins onto the M4 tracks (0.048 um), which can push
# it past the north edge: start from the track below.
set y [expr {floor(($core_north - $ring_height) / 0.048) * 0.048}]
foreach name $rings index {0 1 2 3} {
  set x [expr {$core_west + $ring_west_gap + ($index / 2) * (2 * $ring_width + $ring_channel)}]
  if {$index % 2 == 0} {
    put $name $x $y MY
  } else {
    put $name [expr {$x + $ring_width + $ring_channel}] $y R0
  }
}

# Records in the east part's south-east corner, pins facing the merge
set records [macros_of fakeram7_128x64]
if {[llength $records] != 1} {
  error "expected 1 fakeram7_128x64, found [llength $records]"
}
lassign [macro_size fakeram7_128x64] records_width records_height
put [lindex $records 0] [expr {$core_east - $records_width}] $core_south R0

# Keep-outs: no cells within the halo of a macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  puts [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# No M2 along a macro's edge. The macros' M2 obstruction covers them whole, and
# a wire that comes down from a pin on the first M3 track outside the edge can
# jog on M2 with its via's enclosure 15 nm from that obstruction, where M2
# needs 18 nm. In the sixth full run the detailed router left such a marker at
# bank 3's pin edge, and every routed ECO pass moved it along the edge without
# clearing it. No cell stands within the halo, so nothing needs M2 there: an
# M2 obstruction in a band round each macro keeps the router's vias off it.
set m2 [$tech findLayer M2]
set band [expr {round($macro_edge_m2_band * $dbu)}]
set obstructions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach rect [list \
                  [list [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]] \
                  [list $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]] \
                  [list $x0 [expr {$y0 - $band}] $x1 $y0] \
                  [list $x0 $y1 $x1 [expr {$y1 + $band}]]] {
    odb::dbObstruction_create $block $m2 {*}$rect
    incr obstructions
  }
}
puts [format "%d M2 obstructions, %.3f um wide, along the macros' edges" $obstructions $macro_edge_m2_band]

# Bank channels. The read multiplexers and spine registers of a stream sit
# between its two banks' read-data bands, and a blockage can hold the placer's
# density there to bank_channel_density percent (soft when 0), so that the
# channel keeps tracks for the pins' escape.
foreach column $bank_channel_columns {
  set x0 [expr {$core_west + $column * $column_pitch + $bank_width + $macro_halo}]
  set x1 [expr {$x0 + $bank_channel - 2 * $macro_halo}]
  set y0 $core_south
  set y1 [expr {$core_south + 2 * $bank_height + $bank_stack_gap + $macro_halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$bank_channel_density == 0} {
    $blockage setSoft
  } else {
    $blockage setMaxDensity $bank_channel_density
  }
  puts [format "bank channel blockage %.2f %.2f %.2f %.2f, density %s" $x0 $y0 $x1 $y1 $bank_channel_density]
}

write_db [stage_db 3_macros]
