# Floorplan: L-shaped die and core sized from the synthesized netlist
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_physical_views
read_timing_views
read_verilog $build_dir/$design/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas as the plan counts them, plain flops already swapped for scan flops
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_master [[ord::get_db] findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match $plain_flop_pattern [$master getName]]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    }
  }
}

# Outline from a core area: die W = 1.6 H less a notch of 0.4 W by 0.35 H
set row_height 0.27
set site_width 0.054
proc outline {core_area} {
  global aspect_ratio notch_width_fraction notch_height_fraction core_margin row_height site_width
  set m $core_margin
  set a [expr {$aspect_ratio * (1.0 - $notch_width_fraction * $notch_height_fraction)}]
  set b [expr {-2.0 * $m * ($aspect_ratio + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set die_width [expr {$aspect_ratio * $die_height}]
  set core_height [expr {ceil(($die_height - 2 * $m) / $row_height) * $row_height}]
  set core_width [expr {ceil(($die_width - 2 * $m) / $site_width) * $site_width}]
  set notch_height [expr {round($notch_height_fraction * $die_height / $row_height) * $row_height}]
  set notch_width [expr {round($notch_width_fraction * $die_width / $site_width) * $site_width}]
  return [list [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}] $notch_width $notch_height]
}

proc make_floorplan {sizes} {
  global core_margin site
  lassign $sizes width height notch_width notch_height
  set m $core_margin
  set east [expr {$width - $notch_width}]
  set south [expr {$height - $notch_height}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $width 0 $width $south $east $south $east $height 0 $height] \
    -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$south - $m}] \
                  [expr {$east - $m}] [expr {$south - $m}] [expr {$east - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
}

proc l_core_area {sizes} {
  global core_margin
  lassign $sizes width height notch_width notch_height
  set m $core_margin
  return [expr {($width - 2 * $m) * ($height - 2 * $m) - $notch_width * $notch_height}]
}

# Tap share measured on a trial floorplan, then the real one
set fixed_area [expr {$cell_area + $scan_area + $macro_area}]
if {[llength $frozen_outline]} {
  set sizes $frozen_outline
} else {
  set sizes [outline [expr {$fixed_area / $target_utilization}]]
}
make_floorplan $sizes
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
  }
}
set tap_share [expr {$tap_area / [l_core_area $sizes]}]

if {![llength $frozen_outline]} {
  set sizes [outline [expr {$fixed_area / ($target_utilization - $tap_share)}]]
}
make_floorplan $sizes
source $platform/openRoad/make_tracks.tcl

set core [l_core_area $sizes]
set taps [expr {$tap_share * $core}]
lassign $sizes width height notch_width notch_height
set report [open $build_dir/$design/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "tap_area_um2 %.1f" $taps]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f x %.3f less notch %.3f x %.3f" $width $height $notch_width $notch_height]
puts $report [format "core_l_area_um2 %.1f" $core]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($fixed_area + $taps) / $core}]]
close $report
puts [exec cat $build_dir/$design/reports/floorplan.txt]

write_db [stage_db 2_floorplan]
