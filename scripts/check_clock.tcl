# Clock tree check at one corner: insertion delay, skew, port registers, macro lead
# CHECK_SPEF gives extracted parasitics in place of the placement estimate.
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set corner $::env(CHECK_CORNER)
read_physical_views
read_timing_views $corner
read_db $::env(CHECK_DB)
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Limits. Port registers are held to 45 ps of their mean arrival, which
# leaves 17.5 ps of sign-off's 5% of the period for what the placement
# estimate misses. The macro window is derived in
# doc/plan.rst ("Clock tree"): the lead over the driving registers keeps the
# macros' 50 ps input hold at FF, and the capture registers' lag behind the
# macro keeps the read data's hold at SS.
set port_window_ps 45.0
set lead_window_ps [dict get {SS {92.0 150.0} FF {45.0 1e9}} $corner]
set lag_limit_ps [dict get {SS 225.0 FF 1e9} $corner]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

proc rise_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Register latencies of each clock, found by the port behind them
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set latency {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins [$inst findITerm clk]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set port [clock_port $clock_pin]
  if {$port eq ""} {
    fail "register [$inst getName] has no clock port behind it"
    continue
  }
  set arrival [rise_arrival $clock_pin]
  if {$arrival eq ""} {
    fail "register [$inst getName] has no clock arrival"
    continue
  }
  dict set latency $port $inst $arrival
}

set means {}
foreach clock {clk audio_clk} {
  if {![dict exists $latency $clock]} {
    fail "no registers on $clock"
    continue
  }
  set values [dict values [dict get $latency $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
          $corner $clock [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Registers on port paths: a port's net, or at most two gates from it
proc near_registers {bterm} {
  set found {}
  set seen {}
  set pending [list [list [$bterm getNet] 0]]
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ni {CLK SE}} {
          lappend found $inst
        }
        continue
      }
      if {$depth >= 2 || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {($inward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend pending [list [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Chain 15 shifts on audio_clk, so its scan ports belong to that group. The
# doubled backslashes survive the list parse as one, so that string match
# takes the bracket literally.
set port_groups {
  clk {score_* state_out_* state_in_* scan_in\\[* scan_out\\[*}
  audio_clk {transcript_* scan_in\\[15\\] scan_out\\[15\\]}
}
dict for {clock patterns} $port_groups {
  if {![dict exists $means $clock]} {
    continue
  }
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && !($clock eq "clk" && $name in {scan_in[15] scan_out[15]})} {
        lappend registers {*}[near_registers $bterm]
      }
    }
  }
  set registers [lsort -unique $registers]
  set worst 0.0
  set worst_name ""
  set count 0
  foreach inst $registers {
    if {![dict exists $latency $clock $inst]} {
      continue
    }
    incr count
    set off [expr {[dict get $latency $clock $inst] - [dict get $means $clock]}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name [$inst getName]
    }
  }
  if {$count == 0} {
    fail "no port registers found on $clock"
    continue
  }
  puts [format "%s %s: %d port registers, worst %+.1f ps from the mean (%s)" $corner $clock $count $worst $worst_name]
  if {abs($worst) > $port_window_ps} {
    fail [format "%s port register %s is %+.1f ps from the mean, limit %.0f" $clock $worst_name $worst $port_window_ps]
  }
}

# Registers within a few gates of a macro's inputs (drivers) or of its
# outputs (capture registers), buffers aside
proc macro_registers {macro direction gate_limit} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ni {CLK SE}} {
          lappend found $inst
        }
        continue
      }
      set master [[$inst getMaster] getName]
      set step [expr {[string match BUF* $master] || [string match HB* $master] ? 0 : 1}]
      if {$depth + $step > $gate_limit} {
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend pending [list [$other getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc clock_arrivals {registers} {
  set arrivals {}
  foreach register $registers {
    set arrival [rise_arrival [$register findITerm CLK]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

if {[llength $macro_pins] != 13} {
  fail "expected 13 macros, found [llength $macro_pins]"
}
lassign $lead_window_ps lead_low lead_high
set leads {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set macro_arrival [rise_arrival $iterm]
  if {$macro_arrival eq ""} {
    fail "macro [$macro getName] has no clock arrival"
    continue
  }
  # The read path passes the bank multiplexer and the spine's enable, so
  # captures are looked for through four gates
  set drivers [clock_arrivals [macro_registers $macro in 2]]
  set captures [clock_arrivals [macro_registers $macro out 4]]
  if {![llength $drivers]} {
    fail "no clocked registers drive macro [$macro getName]"
    continue
  }
  if {![llength $captures]} {
    fail "no clocked registers capture the outputs of macro [$macro getName]"
    continue
  }
  set lead [expr {[tcl::mathfunc::min {*}$drivers] - $macro_arrival}]
  set lag [expr {[tcl::mathfunc::max {*}$captures] - $macro_arrival}]
  lappend leads $lead
  puts [format "%s macro %s: clock %.1f ps, lead %.1f over %d drivers, last of %d captures %.1f after" $corner \
          [$macro getName] $macro_arrival $lead [llength $drivers] [llength $captures] $lag]
  if {$lead < $lead_low || $lead > $lead_high} {
    fail [format "macro %s leads its drivers by %.1f ps, window %.0f to %.0f" [$macro getName] $lead $lead_low $lead_high]
  }
  if {$lag > $lag_limit_ps} {
    fail [format "macro %s: a capture register clocks %.1f ps after it, limit %.0f" [$macro getName] $lag $lag_limit_ps]
  }
}
if {![llength $leads]} {
  fail "no macro lead measured"
  set leads {0}
}
set worst_lead [tcl::mathfunc::min {*}$leads]
puts [format "%s macro leads %.1f to %.1f ps" $corner $worst_lead [tcl::mathfunc::max {*}$leads]]

# Hold at the macro inputs
set macro_inputs {}
foreach iterm $macro_pins {
  set name [[$iterm getInst] getName]
  lappend macro_inputs {*}[get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == input"]
}
set paths [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 1]
if {[llength $paths]} {
  puts [format "%s worst hold slack at macro inputs: %.1f ps" $corner [sta::time_sta_ui [[lindex $paths 0] slack]]]
} else {
  fail "no hold paths to the macro inputs"
}

if {[llength $failures]} {
  puts "check_clock $corner: [llength $failures] failures"
  exit 1
}
puts [format "check_clock %s: pass, macro leads from %.1f ps" $corner $worst_lead]
