# Static drop of the placed design at sign-off's feed points and limit
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views $drop_corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(DROP_WORK)
file mkdir $work

set ::sdc_mode func
source constraints/$design.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $upper_layer_resistance
set_layer_rc -layer M9 -resistance $upper_layer_resistance
estimate_parasitics -placement

# Limit, macro power and feed points as sign-off reads them, includes followed
set config $::env(DROP_CONFIG)
set reader {
import sys, tomllib
def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(data, load(name))
    return data
def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif key in into:
            sys.exit(f"{key} is set twice")
        else:
            into[key] = value
data = load(sys.argv[1])
power = data.get("power", {})
print("limit", data.get("limits", {}).get("ir_drop_pct", 5.0))
for name, mw in power.get("macro_mw", {}).items():
    print("macro", name, mw)
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print("source", net, layer, x, y)
}
set limit ""
set macro_mw {}
set sources {}
foreach line [split [exec python3 -c $reader $config] \n] {
  switch -regexp -matchvar field -- $line {
    {^limit (\S+)$} { set limit [lindex $field 1] }
    {^macro (\S+) (\S+)$} { dict set macro_mw [lindex $field 1] [lindex $field 2] }
    {^source (\S+) (\S+) (\S+) (\S+)$} { dict lappend sources [lindex $field 1] [lrange $field 2 4] }
    default { error "unread line from $config: $line" }
  }
}
if {[info exists ::env(DROP_LIMIT_PCT)]} {
  set limit $::env(DROP_LIMIT_PCT)
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "$config gives no power.sources for $net"
  }
}

# Every feed point on a wire of its net, or sign-off and this estimate would read different grids
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set missed 0
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missed
      puts "feed point off the grid: $net $point"
    }
  }
  if {$missed > 0} {
    error "$missed $net feed points lie on no $net wire: regenerate them from this grid"
  }
}

# Supply of the corner
set supply ""
foreach lib [corner_libs $drop_corner] {
  set handle [open $lib]
  set text [read $handle 20000]
  close $handle
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply]} {
    break
  }
}
if {$supply eq ""} {
  error "no VDD voltage_map in the $drop_corner Liberty"
}

# Lane cells: the named lane flops and the logic in their data input cones.
# Scan and clock pins are not followed, or the scan enable and clock buffers
# would count as lanes.
set lane_count 0
set queue {}
foreach inst [$block getInsts] {
  if {[string match {lanes.*} [string map {\\ ""} [$inst getName]]]} {
    set lane($inst) 1
    set named($inst) 1
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI CLK}} {
        continue
      }
      foreach driver_term [$net getITerms] {
        set driver [$driver_term getInst]
        if {![$driver_term isOutputSignal] || [info exists lane($driver)]} {
          continue
        }
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        set lane($driver) 1
        lappend next $driver
      }
    }
  }
  set queue $next
}

# Cell power at the default activity, its dynamic part scaled so that the lanes
# draw the plan's power; each macro gets its Liberty power and sign-off's figure on top
set scene [sta::cmd_scene]
set lane_dynamic 0.0
set lane_leakage 0.0
set cell_power {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set dynamic [expr {$internal + $switching}]
  dict set cell_power $inst [list $dynamic $leakage]
  if {[info exists lane($inst)]} {
    set lane_dynamic [expr {$lane_dynamic + $dynamic}]
    set lane_leakage [expr {$lane_leakage + $leakage}]
  }
}
set scale [expr {($lane_power_mw * 1e-3 - $lane_leakage) / $lane_dynamic}]

set lane_box [list 1e12 1e12 -1e12 -1e12]
set total 0.0
set groups [dict create lanes 0.0 macros 0.0 other 0.0]
set east_lanes 0.0
lassign [east_part $block] east_x0 east_y0 east_x1 east_y1
dict for {inst power} $cell_power {
  lassign $power dynamic leakage
  set watts [expr {$scale * $dynamic + $leakage}]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [$master getName]
    if {![dict exists $macro_mw $name]} {
      error "no power.macro_mw for $name"
    }
    set watts [expr {$watts + [dict get $macro_mw $name] * 1e-3}]
    set group macros
  } elseif {[info exists lane($inst)]} {
    set group lanes
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[info exists named($inst)]} {
      lassign $lane_box bx0 by0 bx1 by1
      set lane_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
    }
    if {$x >= $east_x0 && $y <= $east_y1} {
      set east_lanes [expr {$east_lanes + $watts}]
    }
  } else {
    set group other
  }
  dict set groups $group [expr {[dict get $groups $group] + $watts}]
  set total [expr {$total + $watts}]
  psm::set_inst_power $inst $scene $watts
}

puts [format "corner %s, supply %.3f V, limit %.2f%%" $drop_corner $supply $limit]
puts [format "lanes: %d cells, dynamic power scaled by %.3f to %.2f mW" [array size lane] $scale $lane_power_mw]
lassign $lane_box bx0 by0 bx1 by1
puts [format "lane flops placed within x %.1f to %.1f, y %.1f to %.1f um; %.0f%% of the lanes' power in the east part" \
        $bx0 $bx1 $by0 $by1 [expr {100.0 * $east_lanes / [dict get $groups lanes]}]]
dict for {group watts} $groups {
  puts [format "power %-6s %8.2f mW" $group [expr {$watts * 1e3}]]
}
puts [format "power %-6s %8.2f mW" total [expr {$total * 1e3}]]

# Drop on each net, fed at its points
set failed 0
puts [format "%-4s %8s %8s %7s  %s" net points "drop mV" "drop %" "worst at"]
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $level
  set vsrc $work/$net.vsrc
  set handle [open $vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $handle "$x,$y,0.1,$level"
  }
  close $handle
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $work/$net.voltage.csv

  set handle [open $work/$net.voltage.csv]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected voltage file header: $header"
  }
  set worst -1.0
  set where ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.1f, %.1f)" $inst_name $x $y]
    }
  }
  close $handle
  if {$worst < 0} {
    error "no instance voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "%-4s %8d %8.2f %7.3f  %s" $net [llength [dict get $sources $net]] [expr {$worst * 1e3}] $percent $where]
  if {$percent > $limit} {
    set failed 1
  }
}

if {$failed} {
  puts "FAIL: static drop above [format %.2f $limit]%"
  exit 1
}
puts "PASS: static drop within [format %.2f $limit]%"
