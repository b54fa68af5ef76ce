# Load capacitance of every signal driver at SS, on global-route estimates or a routed SPEF
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views SS
read_db $::env(CAP_DB)
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
source $platform/setRC.tcl
# The test controls are free, as in the repair, so that their nets are checked too
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Parasitics
if {[info exists ::env(CAP_SPEF)]} {
  set spef $::env(CAP_SPEF)
  if {![file readable $spef]} {
    error "cannot read the SPEF $spef"
  }
  read_spef $spef
  puts "parasitics: $spef"
} else {
  estimate_parasitics -global_routing
  puts "parasitics: global routes of $::env(CAP_DB)"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set unannotated [dict create]
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } else {
    error "unparsed line in the annotation report: $line"
  }
}

# Capacitance checks
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 10000000 -digits 4 -no_line_splits
set lines [split [sta::redirect_string_end] "\n"]
set checks [dict create]
foreach line $lines {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit cap slack]} {
    dict set checks $pin [list $limit $cap]
  } elseif {$line ne "" && ![regexp {^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} {
    error "unparsed line in the capacitance report: $line"
  }
}
puts "capacitance checks: [dict size $checks] pins"

# Signal drivers
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getId] 1
}
array set skipped {power 0 clock 0 unloaded 0 constant 0}
set missing {}
set table [open $::env(CAP_TABLE) w]
puts $table "pin\tcell\tnet\tlimit\tcap\twire"
set rows 0
set over 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {[$net is_power] || [$net is_ground] || [$db_net getSigType] in {POWER GROUND}} {
    incr skipped(power)
    continue
  }
  if {[$db_net getSigType] eq "CLOCK" || [dict exists $clock_nets [$db_net getId]]} {
    incr skipped(clock)
    continue
  }
  set drivers {}
  set loads 0
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[$pin is_driver]} {
      lappend drivers $pin
    }
    if {[$pin is_load]} {
      incr loads
    }
  }
  if {$loads == 0} {
    incr skipped(unloaded)
    continue
  }
  foreach driver $drivers {
    set pin [get_full_name $driver]
    if {[dict exists $unannotated $pin]} {
      lappend missing $pin
      continue
    }
    # Tied nets are constant, and constant pins have no check
    if {![dict exists $checks $pin]} {
      if {[sta::pin_sim_logic_value $driver] ni {0 1}} {
        error "no capacitance check for the driver $pin"
      }
      incr skipped(constant)
      continue
    }
    lassign [dict get $checks $pin] limit cap
    # Full precision from the net, held to the check's rounded figure
    set net_cap [sta::capacitance_sta_ui [$net capacitance $scene max]]
    if {abs($net_cap - $cap) > 0.001} {
      error "driver $pin: check reads $cap fF, net $net_cap fF"
    }
    # The annotation report passes some nets that a SPEF leaves out, so a
    # driver with loads and no wire counts as missing too.
    set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    if {$wire <= 0} {
      lappend missing $pin
      continue
    }
    if {[$driver is_top_level_port]} {
      set cell port
    } else {
      set cell [[[[sta::sta_to_db_pin $driver] getInst] getMaster] getName]
    }
    puts $table [format "%s\t%s\t%s\t%.4f\t%.6f\t%.6f" $pin $cell $name $limit $net_cap $wire]
    incr rows
    if {$net_cap > $limit} {
      incr over
    }
  }
}
close $table
puts "signal drivers: $rows, $over over their limit, and $skipped(constant) constant ones skipped"
puts "nets skipped: $skipped(clock) clock, $skipped(power) power, $skipped(unloaded) without loads"
if {[llength $missing] > 0} {
  puts "signal drivers without parasitics: [llength $missing], first [lrange $missing 0 9]"
  error "[llength $missing] signal drivers have no parasitics"
}

# Against the estimate
if {![info exists ::env(CAP_ESTIMATE)]} {
  exit
}
proc read_table {path} {
  set file [open $path]
  if {[gets $file] ne "pin\tcell\tnet\tlimit\tcap\twire"} {
    error "$path is not a driver table"
  }
  set rows [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      error "unparsed line in $path: $line"
    }
    lassign $fields pin cell net limit cap wire
    dict set rows $pin [list $limit $cap $wire $cell]
  }
  close $file
  return $rows
}
set estimate [read_table $::env(CAP_ESTIMATE)]
set routed [read_table $::env(CAP_TABLE)]
if {[dict size $estimate] != [dict size $routed]} {
  error "estimate has [dict size $estimate] drivers, routed [dict size $routed]"
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}
proc distribution {label ratios} {
  set sorted [lsort -real $ratios]
  set count [llength $sorted]
  set above_10 0
  set above_25 0
  foreach ratio $sorted {
    if {$ratio >= 1.1} {incr above_10}
    if {$ratio >= 1.25} {incr above_25}
  }
  puts [format "%s: %d pins, routed/estimate median %.3f, 90th %.3f, 99th %.3f, max %.3f, >=1.10 %d (%.2f%%), >=1.25 %d (%.2f%%)" \
          $label $count [percentile $sorted 0.5] [percentile $sorted 0.9] [percentile $sorted 0.99] \
          [lindex $sorted end] $above_10 [expr {100.0 * $above_10 / $count}] $above_25 [expr {100.0 * $above_25 / $count}]]
}

set ratios {}
set loaded_ratios {}
set wire_ratios {}
set over_estimate 0
set over_routed {}
set uses {}
set bands {1.0 0.9 0.8 0.7 0.6 0.5}
foreach band $bands {
  set band_pins($band) 0
  set band_over($band) 0
}
dict for {pin figures} $routed {
  if {![dict exists $estimate $pin]} {
    error "driver $pin is not in the estimate"
  }
  lassign $figures limit cap wire cell
  lassign [dict get $estimate $pin] estimate_limit estimate_cap estimate_wire estimate_cell
  if {$cell ne $estimate_cell || $limit != $estimate_limit} {
    error "driver $pin: $cell with a limit of $limit fF routed, $estimate_cell with $estimate_limit fF estimated"
  }
  if {$estimate_cap <= 0} {
    error "driver $pin: no estimated load"
  }
  set ratio [expr {$cap / $estimate_cap}]
  lappend ratios $ratio
  set estimate_use [expr {$estimate_cap / $limit}]
  lappend uses [list $pin $cell $estimate_use [expr {$cap / $limit}]]
  if {$estimate_use >= 0.25} {
    lappend loaded_ratios $ratio
    if {$estimate_wire > 0} {
      lappend wire_ratios [expr {$wire / $estimate_wire}]
    }
  }
  if {$estimate_cap > $limit} {
    incr over_estimate
  }
  if {$cap > $limit} {
    lappend over_routed [list $pin $limit $estimate_cap $cap]
  }
  foreach band $bands {
    if {$estimate_use >= $band} {
      incr band_pins($band)
      if {$cap > $limit} {
        incr band_over($band)
      }
      break
    }
  }
}

distribution "all signal drivers" $ratios
distribution "drivers at a quarter of their limit or more" $loaded_ratios
distribution "wire only, same drivers" $wire_ratios
foreach {label index} {"highest estimated use" 2 "highest routed use" 3} {
  puts "$label:"
  foreach row [lrange [lsort -real -decreasing -index $index $uses] 0 4] {
    lassign $row pin cell estimate_use routed_use
    puts [format "  %s (%s) estimate %.1f%%, routed %.1f%% of the limit" $pin $cell [expr {100 * $estimate_use}] [expr {100 * $routed_use}]]
  }
}
puts "over the limit: $over_estimate estimated, [llength $over_routed] routed"
foreach row [lsort -real -decreasing -index 3 $over_routed] {
  lassign $row pin limit estimate_cap cap
  puts [format "  %s limit %.2f estimate %.2f routed %.2f fF" $pin $limit $estimate_cap $cap]
}
puts "estimated load against the limit, and drivers over it once routed:"
set upper ""
foreach band $bands {
  set range [expr {$upper eq "" ? [format ">= %.0f%%" [expr {100 * $band}]] : [format "%.0f to %.0f%%" [expr {100 * $band}] [expr {100 * $upper}]]}]
  puts [format "  %-12s %6d drivers, %4d over" $range $band_pins($band) $band_over($band)]
  set upper $band
}
