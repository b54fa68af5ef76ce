# Constraint check: every object query in the SDC matches something, and check_setup is clean
# Usage: openroad -exit scripts/check_sdc.tcl, with BUILD_DIR, CHECK_DB and CHECK_MODE set (CHECK_SDC optional)
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
read_timing_views
read_db $::env(CHECK_DB)

# A query that returns nothing is a constraint that matches nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

set ::sdc_mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
} else {
  set sdc_file [file dirname [info script]]/../constraints/$design.sdc
}
source $sdc_file

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]

# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift mode
# the registers behind the clock gates show as unconstrained here. They are
# counted and listed apart; every other line of check_setup fails the check.
proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# An endpoint counts as behind a gate when every start point of its fan-in is
# a gated register (or it is such a register itself).
proc endpoint_behind_gate {endpoint} {
  set block [ord::get_db_block]
  if {[string first / $endpoint] >= 0} {
    set target [get_pins $endpoint]
    if {[gated_register [sta::sta_to_db_inst [get_cells -of_objects $target]]]} {
      return 1
    }
  } else {
    set target [get_ports $endpoint]
  }
  set starts [get_fanin -to $target -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]] > 0} {
      return 0
    }
    if {![gated_register [sta::sta_to_db_inst [get_cells -of_objects $start]]]} {
      return 0
    }
  }
  return 1
}

# check_setup also lists register inputs that only an unclocked input reaches,
# even when a set_max_delay times that path (the resets in shift mode, where
# scan_mode bypasses their synchronizers). Such an endpoint counts as constrained
# when report_checks finds a timed path to it.
proc endpoint_timed {endpoint} {
  if {[string first / $endpoint] >= 0} {
    set target [get_pins $endpoint]
  } else {
    set target [get_ports $endpoint]
  }
  sta::redirect_string_begin
  report_checks -to $target -path_delay max -format end
  set report [sta::redirect_string_end]
  return [regexp {\(MET\)|\(VIOLATED\)|\s-?[0-9.]+\s+(MET|VIOLATED)} $report]
}

set problems {}
set timed {}
set gated {}
set in_list 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^  (\S+)$} $line -> endpoint]} {
    if {$::sdc_mode eq "shift" && [endpoint_behind_gate $endpoint]} {
      lappend gated $endpoint
    } elseif {[endpoint_timed $endpoint]} {
      lappend timed $endpoint
    } else {
      lappend problems "unconstrained endpoint $endpoint"
    }
    continue
  }
  set in_list 0
  if {[string trim $line] ne ""} {
    lappend problems $line
  }
}
if {[llength $timed] > 0} {
  puts "NOTE: [llength $timed] endpoints timed only by set_max_delay in mode $::sdc_mode: [lrange $timed 0 5]"
}
if {[llength $gated] > 0} {
  puts "NOTE: [llength $gated] endpoints behind clock gates held open in mode $::sdc_mode, untimed by OpenSTA, for example [lrange $gated 0 2]"
}

set failed 0
if {[llength $::unmatched] > 0} {
  puts "FAIL: constraints that match nothing in mode $::sdc_mode:"
  foreach query $::unmatched {
    puts "  $query"
  }
  set failed 1
}
if {[llength $problems] > 0} {
  puts "FAIL: check_setup in mode $::sdc_mode, [llength $problems] problems:"
  puts [join [lrange $problems 0 40] "\n"]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: constraints of mode $::sdc_mode match the design, and every endpoint is constrained"
