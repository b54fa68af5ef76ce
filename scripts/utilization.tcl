# Utilization over the L-shaped core: cells, taps and macros over the core polygon's area
# Usage: openroad -exit scripts/utilization.tcl, with CHECK_DB, and UTIL_TARGET and UTIL_TOLERANCE in percent

proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0}]
}

# Returns {utilization_pct core_um2 cell_um2 tap_um2 macro_um2}; fill and decap are left out.
proc l_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [expr {[polygon_area [$block getCoreAreaPolygon]] / $dbu / $dbu}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match *WELLTAP* $type] || [string match *ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  if {$core <= 0.0 || $cells <= 0.0} {
    error "no core or no cells in the database"
  }
  return [list [expr {100.0 * ($cells + $taps + $macros) / $core}] $core $cells $taps $macros]
}

if {[info exists ::env(CHECK_DB)] && [file tail [info script]] eq "utilization.tcl" && ![info exists ::utilization_library]} {
  read_db $::env(CHECK_DB)
  lassign [l_utilization [ord::get_db_block]] percent core cells taps macros
  puts [format "core %.1f um2  cells %.1f  taps %.1f  macros %.1f  utilization %.2f%%" $core $cells $taps $macros $percent]
  set target $::env(UTIL_TARGET)
  set tolerance $::env(UTIL_TOLERANCE)
  if {abs($percent - $target) > $tolerance} {
    puts [format "FAIL: utilization %.2f%% is not within %.2f of %.2f%%" $percent $tolerance $target]
    exit 1
  }
  puts [format "PASS: utilization %.2f%% within %.2f of %.2f%%" $percent $tolerance $target]
}
