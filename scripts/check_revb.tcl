# Revision B headroom: stage C4 setup slack and the lanes' placement density
# Usage: openroad -exit scripts/check_revb.tcl, with BUILD_DIR and CHECK_DB (placed or
# routed); CHECK_SPEF gives extracted parasitics and a built clock tree; REVB_C4_SLACK_PS
# and REVB_LANE_DENSITY override the limits
source [file dirname [info script]]/../flow/settings.tcl
set c4_slack_min_ps 150.0
set lane_density_max 0.65
if {[info exists ::env(REVB_C4_SLACK_PS)]} {
  set c4_slack_min_ps $::env(REVB_C4_SLACK_PS)
}
if {[info exists ::env(REVB_LANE_DENSITY)]} {
  set lane_density_max $::env(REVB_LANE_DENSITY)
}
set failures 0

read_physical_views
read_timing_views
read_db $::env(CHECK_DB)
set ::sdc_mode func
if {[info exists ::env(CHECK_SPEF)]} {
  set ::clock_tree_built 1
  source constraints/$design.sdc
  read_spef $::env(CHECK_SPEF)
} else {
  source constraints/$design.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stage C4: every path that starts at a lane's C4 register
set c4_registers [get_cells -quiet {lanes.lane*.lane_unit.c4_maximum* lanes.lane*.lane_unit.c4_distance*}]
set count [llength $c4_registers]
if {$count < 16 * 20} {
  puts "FAIL: found $count C4 registers in the lanes, expected at least [expr {16 * 20}]"
  exit 1
}
set worst [get_property [lindex [find_timing_paths -from $c4_registers -path_delay max -group_path_count 1] 0] slack]
set worst_ps [expr {$worst * 1e12}]
if {$worst_ps > 1e6 || $worst_ps < -1e6} {
  set worst_ps [expr {$worst}]
}
puts [format "C4 worst setup slack %.1f ps over %d registers (at least %.0f)" $worst_ps $count $c4_slack_min_ps]
if {$worst_ps < $c4_slack_min_ps} {
  puts "FAIL: C4 setup slack"
  incr failures
}

# Lanes: each lane's region is the bounding box of its flip-flops, the only
# cells that keep the lane's name after flattening (with escaped brackets). Its density counts every
# standard cell whose centre lies in the region. Filler is left out, since the
# final database fills every gap and would read 100%.
set boxes {}
for {set lane 0} {$lane < 16} {incr lane} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  set flops 0
  foreach inst [$block getInsts] {
    if {[string first "lanes.lane\\\[$lane\\\]." [$inst getName]] != 0} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr flops
  }
  if {$flops < 100} {
    puts "FAIL: found $flops flip-flops for lane $lane"
    exit 1
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}
set areas [lrepeat 16 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  for {set lane 0} {$lane < 16} {incr lane} {
    lassign [lindex $boxes $lane] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lset areas $lane [expr {[lindex $areas $lane] + $area}]
    }
  }
}
set worst_density 0.0
for {set lane 0} {$lane < 16} {incr lane} {
  lassign [lindex $boxes $lane] x0 y0 x1 y1
  set density [expr {[lindex $areas $lane] / ((double($x1) - $x0) * ($y1 - $y0))}]
  set worst_density [expr {max($worst_density, $density)}]
  puts [format "lane %2d: density %.1f%% over %.1f x %.1f um at (%.1f, %.1f)" $lane [expr {100.0 * $density}] \
          [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
puts [format "lanes' worst placement density %.1f%% (at most %.0f%%)" [expr {100.0 * $worst_density}] [expr {100.0 * $lane_density_max}]]
if {$worst_density > $lane_density_max} {
  puts "FAIL: lane density"
  incr failures
}

if {$failures} {
  puts "FAIL: revision B headroom"
  exit 1
}
puts "PASS: revision B headroom"
