# Port figures of the hand-off check at one corner, from the final database or from the views under a top
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set top_dir $::env(CHECK_TOP)
set lines [list "corner $corner" "side $side"]

proc names {objects} {
  return [lsort -dictionary [lmap object $objects {get_full_name $object}]]
}

read_physical_views
if {$side eq "block"} {
  # Views as the final timing reads them, SEQ Liberty without the ICG arc condition
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $build_dir/lib/ungated/[file tail $lib]
    }
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)

  # The block's own constraints with the clock tree left ideal, so that every
  # port budget counts from its clock port, as it must at the top. The resets'
  # latency-free bound is left out, since a Liberty arc counts from the clock
  # pin, and ports.sdc times them as inputs of their own clocks. The wrappers
  # call through eval, since OpenSTA reads every calling frame as a list.
  rename set_max_delay sdc_set_max_delay
  rename set_false_path sdc_set_false_path
  proc from_resets {arguments} {
    set index [lsearch -exact $arguments -from]
    if {$index < 0 || [catch {names [lindex $arguments [expr {$index + 1}]]} from]} {
      return 0
    }
    return [expr {$from eq {audio_rst_n rst_n}}]
  }
  proc set_max_delay {args} {
    if {![from_resets $args]} {
      eval sdc_set_max_delay $args
    }
  }
  proc set_false_path {args} {
    if {![from_resets $args]} {
      eval sdc_set_false_path $args
    }
  }
  set ::sdc_mode func
  source constraints/$design.sdc
  rename set_max_delay {}
  rename set_false_path {}
  rename sdc_set_max_delay set_max_delay
  rename sdc_set_false_path set_false_path

  # Outline and ports of the database, for the abstract's check
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
  }
  lappend lines "outline $outline"
  foreach term [$block getBTerms] {
    lappend lines "bterm [$term getName] [$term getSigType]"
  }
} else {
  read_lef $::env(CHECK_LEF)
  read_timing_views $corner
  read_liberty -max $::env(CHECK_LIB)
  read_liberty -min $::env(CHECK_LIB_EARLY)
  read_verilog $top_dir/handoff_top.v
  link_design handoff_top
  source $top_dir/handoff_top.sdc

  # Abstract as the chip's tools read it
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no $design in the abstract"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend lines "lef_size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
  foreach box [$master getObstructions] {
    lappend lines [format "lef_obs %s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines [format "lef_pin %s %s %.4f %.4f %.4f %.4f" [$mterm getName] [[$box getTechLayer] getName] \
                         [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                         [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
source $top_dir/ports.sdc
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again
if {$side eq "block"} {
  read_spef $::env(CHECK_SPEF)
}

# Port constraints as the timer holds them, for the comparison of the two sides
set sdc_file [file join [file dirname $::env(CHECK_OUT)] constraints_${side}_$corner.sdc]
write_sdc -no_timestamp -digits 3 $sdc_file
set channel [open $sdc_file]
foreach line [split [string map [list "\\\n" ""] [read $channel]] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_input_delay|set_output_delay|set_input_transition)\s} $line]
      || ([regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]
          && [string match "*get_ports*" $line] && ![regexp {get_(cells|pins)} $line])} {
    lappend lines "sdc $line"
  }
}
close $channel

# Every port at zero delay from its clock: an input's setup slack is then the
# latest arrival it allows after the clock edge at the port, minus its hold
# slack the earliest, and an output's arrival its clock-to-output. A path end
# lives only until the next search, so each figure is read at once.
proc worst {figure args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  switch $figure {
    slack { set value [get_property $end slack] }
    negative_slack { set value [expr {-[get_property $end slack]}] }
    arrival { set value [get_property [lindex [get_property $end points] end] arrival] }
  }
  return [format %.2f $value]
}

foreach port [names [all_inputs -no_clocks]] {
  set latest [worst slack -from [get_ports $port] -path_delay max]
  set earliest [worst negative_slack -from [get_ports $port] -path_delay min]
  lappend lines "input $port $latest $earliest"
}
foreach port [names [all_outputs]] {
  set late [worst arrival -to [get_ports $port] -path_delay max]
  set early [worst arrival -to [get_ports $port] -path_delay min]
  lappend lines "output $port $late $early"
}
foreach clock [names [all_clocks]] {
  lappend lines "clock $clock [names [get_property [get_clocks $clock] sources]]"
}

# Clock arrival at the block's registers, macros and clock gates aside, as the port budgets count it
if {$side eq "block"} {
  foreach clock [names [all_clocks]] {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {analysis time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
    }
    if {[llength $times] == 0} {
      error "no register arrival of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "register_arrival %s %.2f %.2f %.2f %d" $clock [tcl::mathfunc::min {*}$times] $mean \
                     [tcl::mathfunc::max {*}$times] [dict size $pins]]
  }
}

set channel [open $::env(CHECK_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "$side $corner: [llength $lines] lines"
