# Taps and power grid: M1/M2 rails, M5/M6 straps over the macros, M8/M9 straps with pins on M9
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 5_scan]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Taps, with rows kept clear of the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 offset. A strap that lies half across the end of a macro's M4 supply pin
# gets no via there (PDN-0110). Step the offset along the M5 tracks until no
# strap of either net covers a pin's end.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M4"} {
        lappend ends [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect xMax]) / $dbu}]
      }
    }
  }
}
set ends [lsort -real -unique $ends]
set centres [list 0.0 [expr {$lower_strap_width + $lower_strap_spacing}] $lower_strap_pitch]
set reach [expr {$lower_strap_width / 2 + 0.01}]
set lower_offset ""
for {set step 0} {$step * 0.024 < $lower_strap_pitch} {incr step} {
  set offset [expr {fmod($lower_strap_offset + $step * 0.024, $lower_strap_pitch)}]
  set clear 1
  foreach end $ends {
    set phase [expr {fmod($end - $core_x - $offset + 100 * $lower_strap_pitch, $lower_strap_pitch)}]
    foreach centre $centres {
      if {abs($phase - $centre) < $reach} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set lower_offset $offset
    break
  }
}
if {$lower_offset eq ""} {
  error "no M5 offset clears every macro pin end"
}
puts [format "M5 offset %.3f um" $lower_offset]

# Core grid. M6 and M8 both run east-west, so the M5-M8 stacks pass M6: the M8
# offset keeps each M8 strap off the other net's M6 straps (see settings). M8
# and M9 are laid at half their pitch here and thinned out west of the east
# part below, because pdngen drops any strap within about 2.4 um of a strap
# from another definition, so the extra pairs can't be a definition of their own.
set half [expr {$upper_strap_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $lower_strap_width -spacing $lower_strap_spacing \
  -pitch $lower_strap_pitch -offset $lower_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $lower_strap_pitch -offset 0.513
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $half -offset [dict get $upper_strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing of V6, V7 and V8 on this kit. A
# stack as tall as the M8 strap gets a 1.54 um M6 pad, where M6 allows 0.64 um
# (M6.W.2), so it is held to eight rows (a 0.6 um pad) and doubled below.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: the M5 straps that cross them take their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

set failed_vias $build_dir/$design/reports/grid_failed_vias.txt
file delete -force $failed_vias
pdngen -failed_via_report $failed_vias

# Every other M8 and M9 pair stays only over the east part. West of it such an
# M9 strap goes with its vias and pin, and such an M8 strap is cut back, with
# its stacks, to the first of those M9 straps.
proc pair_index {low high origin offset} {
  global upper_strap_width half dbu
  set centre [expr {(($low + $high) / 2.0 - $origin) / $dbu}]
  return [expr {int(floor(($centre - $offset + $upper_strap_width / 2 + 0.001) / $half))}]
}
lassign [east_part $block] east_x0 east_y0 east_x1 east_y1
set m8_offset [dict get $upper_strap_offset M8]
set m9_offset [dict get $upper_strap_offset M9]
set first [expr {int(ceil(($east_x0 - $core_x - $m9_offset + $upper_strap_width / 2) / $half))}]
if {$first % 2 == 0} {
  incr first
}
set cut_x [expr {round(($core_x + $m9_offset + $first * $half - $upper_strap_width / 2) * $dbu)}]

set m9_spans {}
set m8_boxes {}
set vias {}
set fills {}
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [expr {$via eq "NULL" ? [[[$box getTechVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
        if {$bottom in {M5 M6 M7 M8}} {
          lappend vias [list $box $bottom]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M6 M7} && [$box getWireShapeType] ne "STRIPE"} {
        lappend fills $box
      }
      if {$layer eq "M9" && [$box xMin] < $cut_x && \
            [pair_index [$box xMin] [$box xMax] [$core xMin] $m9_offset] % 2} {
        lappend m9_spans [list [$box xMin] [$box xMax]]
        odb::dbSBox_destroy $box
        incr straps
      }
      if {$layer eq "M8" && [$box xMin] < $cut_x && \
            [pair_index [$box yMin] [$box yMax] [$core yMin] $m8_offset] % 2} {
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set type [$box getWireShapeType]
        lappend m8_boxes [list [$box xMin] $y0 [expr {min($x1, $cut_x)}] $y1]
        odb::dbSBox_destroy $box
        if {$x1 > $cut_x} {
          odb::dbSBox_create $swire [$tech findLayer M8] $cut_x $y0 $x1 $y1 $type
        }
        incr straps
      }
    }
  }
}

proc within {box areas} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set m9_areas [lmap span $m9_spans {list [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]}]
set removed 0
foreach entry $vias {
  lassign $entry box bottom
  if {[within $box $m8_boxes] || ($bottom eq "M8" && [within $box $m9_areas])} {
    odb::dbSBox_destroy $box
    incr removed
  }
}
foreach box $fills {
  if {[within $box $m8_boxes]} {
    odb::dbSBox_destroy $box
    incr removed
  }
}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[within $box $m9_areas]} {
        odb::dbBox_destroy $box
      }
    }
  }
}
puts [format "upper straps halved from x %.3f um: %d straps thinned out west of %.3f um, %d vias and fills removed" \
        $east_x0 $straps [expr {double($cut_x) / $dbu}] $removed]

# Two stacks at each M5-M8 crossing
# pdngen centres its eight-row stack on the M8 strap. We replace it by one at
# each edge of the strap, which doubles the cuts and keeps every M6 pad apart.
# The supply nets' stack shapes: each via built from a block via, with its
# bottom layer, and each M6 fill (kind "fill"), with the box's centre
proc stack_shapes {block} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            lappend shapes [list $swire $box $centre [[$via getBottomLayer] getName]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
          lappend shapes [list $swire $box $centre fill]
        }
      }
    }
  }
  return $shapes
}
set stacks {}
set parts {}
foreach shape [stack_shapes $block] {
  lassign $shape swire box centre kind
  if {$kind eq "M7"} {
    lappend stacks [list $swire $box $centre]
  } elseif {$kind in {M5 M6 fill}} {
    dict lappend parts $centre $box
  }
}
set pad_vias {}
set split 0
foreach stack $stacks {
  lassign $stack swire top centre
  lassign $centre x y
  if {![dict exists $parts $centre] || [llength [dict get $parts $centre]] != 3} {
    error "stack at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is not an M5-M6 via, M6 fill and M6-M7 via under the M7-M8 via"
  }
  set via [$top getBlockVia]
  set half_strap [expr {([$top yMax] - [$top yMin]) / 2}]
  set pad [lindex [dict get $parts $centre] 0]
  set half_pad [expr {([$pad yMax] - [$pad yMin]) / 2}]
  set shift [expr {$half_strap - $half_pad}]
  # The M7-M8 via's M8 enclosure spans the strap, so the shifted stacks take a
  # copy of it that ends with the pads below.
  if {![dict exists $pad_vias $via]} {
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    set cut_height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
    $params setYTopEnclosure [expr {$half_pad - $cut_height / 2}]
    set pad_via [odb::dbVia_create $block [$via getName]_pad]
    $pad_via setViaGenerateRule [$via getViaGenerateRule]
    $pad_via setViaParams $params
    dict set pad_vias $via $pad_via
  }
  set pad_via [dict get $pad_vias $via]
  set type [$top getWireShapeType]
  foreach offset [list [expr {-$shift}] $shift] {
    odb::dbSBox_create $swire $pad_via $x [expr {$y + $offset}] $type
    foreach box [dict get $parts $centre] {
      if {[$box isVia]} {
        odb::dbSBox_create $swire [$box getBlockVia] $x [expr {$y + $offset}] [$box getWireShapeType]
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $offset}] \
          [$box xMax] [expr {[$box yMax] + $offset}] [$box getWireShapeType]
      }
    }
  }
  odb::dbSBox_destroy $top
  foreach box [dict get $parts $centre] {
    odb::dbSBox_destroy $box
  }
  incr split
}
puts "$split M5-M8 stacks split in two"

# No stacks at the macros' pins. Wires leave a macro's pins on M4 and climb to
# M5 and M6 within its halo, and a stack's M6 pad there stands 0.6 um tall in
# their way. In the sixth full run the M5 straps fell on bank 7's pin edge,
# and the detailed router left ten M6 spacing and short markers against those
# pads. The straps stay and take their vias to the M6 straps; only the stacks
# to M8 go, within the halo and pin_stack_clearance of the box round a
# macro's signal pins.
set reach [expr {round(($macro_halo + $pin_stack_clearance) * $dbu)}]
set pin_areas {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set area {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$area eq {}} {
        set area [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $area x0 y0 x1 y1
        set area [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                    [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  if {$area eq {}} {
    error "macro [$inst getName] has no signal pin shapes"
  }
  lassign $area x0 y0 x1 y1
  lappend pin_areas [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
set stack_centres {}
set stack_parts {}
foreach shape [stack_shapes $block] {
  lassign $shape swire box centre kind
  if {$kind eq "M7" && [within $box $pin_areas]} {
    dict set stack_centres $centre 1
  }
  if {$kind in {M5 M6 M7 fill}} {
    dict lappend stack_parts $centre $box
  }
}
set cleared 0
foreach centre [dict keys $stack_centres] {
  set parts [dict get $stack_parts $centre]
  if {[llength $parts] != 4} {
    error "stack at ([expr {double([lindex $centre 0]) / $dbu}], [expr {double([lindex $centre 1]) / $dbu}]) has [llength $parts] parts, not four"
  }
  foreach box $parts {
    odb::dbSBox_destroy $box
  }
  incr cleared
}
puts "$cleared M5-M8 stacks removed at the macros' pins"

# M8 and M9 have no resistance in the platform's technology, which stops drop analysis.
set_layer_rc -layer M8 -resistance $upper_layer_resistance
set_layer_rc -layer M9 -resistance $upper_layer_resistance

# Every supply pin on its net, each net's grid connected, and every via built
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "unconnected supply pins: [lrange $floating 0 20]"
}
check_power_grid -net VDD
check_power_grid -net VSS
# A rail that ends at a macro halo can lose its M2-M5 stack there, and is then
# fed from the next strap. Any other via that pdngen left out is an error.
set missing {}
if {[file exists $failed_vias]} {
  set handle [open $failed_vias]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      dict incr missing $kind
    }
  }
  close $handle
}
dict for {kind count} $missing {
  puts "vias left out: $count $kind"
  if {![string match {* - core - M2 -> M5} $kind]} {
    error "pdngen left out vias ($kind), see $failed_vias"
  }
}

write_db [stage_db 6_grid]
