# Edits of the hold ECO, sourced by flow/eco_route.tcl: slew repair with the test controls free, setup and hold repair, then delay cells on the hold endpoints left

# Clock sinks. Sign-off limits the clock slew at the sinks to 60 ps at TT,
# which this session does not load. At SS the fifth full run's slowest sinks
# read 1.16 to 1.24 times their TT slew, so a sink over 68 ps at SS is taken
# as over the limit. The slow sinks of a leaf net get a buffer of their own
# at their centre, driven from that leaf, so that the leaf's long wire ends at
# one input instead of several.
set clock_sink_slew_ss 68.0
set clock_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set slow_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set leaf 0
      }
    }
  }
  if {!$leaf} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $clock_sink_slew_ss} {
      dict lappend slow_sinks [$net getName] $pin
    }
  }
}
dict for {net_name pins} $slow_sinks {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $pins]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name eco_clock_ -net_name eco_clock_net_ \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  $new_net setSigType CLOCK
  puts "eco_hold: $net_name: $count sinks up to [format %.1f $worst] ps at SS moved to [$new_net getName], now [format %.1f [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]] ps"
}
puts "eco_hold: [dict size $slow_sinks] clock leaf nets split"

# Slew. The func mode holds scan_en at 0, so the earlier repairs never saw the
# scan enable's repeater nets, which sign-off judges in both modes.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 5 -cap_margin 5 -verbose

# repair_design leaves the scan enable's last repeater net alone (51 loads,
# 5.2 kohm of routed wire, 361 ps at its far loads against 320), so a net that
# is still over the limit gets its loads split into groups of twelve, each
# driven by a buffer at the group's centre
proc slew_violators {} {
  set file [file rootname $::env(ECO_OUTPUT)]_slew.txt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}
set split_nets {}
foreach name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [lsearch -exact $split_nets [get_full_name $net]] < 0} {
    lappend split_nets [get_full_name $net]
  }
}
set group_size 12
set slew_buffers 0
foreach net_name $split_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    lappend loads [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
    set group [lrange $loads $first [expr {$first + $per_group - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $group {
      lassign $load pin_name load_x load_y
      lappend pins [get_pins $pin_name]
      incr x $load_x
      incr y $load_y
    }
    set count [llength $group]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0] -load_pins $pins \
      -buffer_name eco_slew_ -net_name eco_slew_net_ \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    incr slew_buffers
  }
}
puts "eco_hold: [llength $split_nets] nets split by $slew_buffers buffers, [llength [slew_violators]] pins still over"
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Delay cells, smallest first. The hold buffers are among the *xp* cells that
# the flow bars everywhere else, and they are allowed here on purpose.
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells */$cell]
}
set hold_margin 5.0
set setup_floor 50.0

# Setup, then hold in bulk. Straight after detailed routing, hold misses run
# into the thousands (TNS -17.5 ns in the fourth full run), more than the
# delay cells below should place one by one. They mend what is left. The bulk
# repair takes no margin, so that endpoints that meet hold keep their wires.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0 -verbose

# Endpoints that miss at either corner, read out before any change, since an
# edit frees the search's path objects. Endpoints that meet hold now keep it,
# because their wires stay as they are.
set endpoints {}
foreach corner {SS FF} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [$path_end pin]]
    if {[lsearch -exact $endpoints $name] < 0} {
      lappend endpoints $name
    }
  }
}

foreach name $endpoints {
  set pin [get_pins $name]
  set before [get_property $pin slack_min]
  # The delay cell goes beside the endpoint's cell, so that the long part of
  # the path stays on the existing net
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  # insert_buffer appends a number to the names it is given
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_cells 0]] 0] -load_pins $pin \
    -buffer_name eco_hold_ -net_name eco_hold_net_ \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set delay_cell [get_cells -of_objects $driver]
  set chosen [lindex $hold_cells 0]
  foreach cell [lrange $hold_cells 1 end] {
    if {[get_property $pin slack_min] >= $hold_margin} {
      break
    }
    replace_cell $delay_cell [lindex [get_lib_cells */$cell] 0]
    if {[get_property $pin slack_max] < $setup_floor} {
      replace_cell $delay_cell [lindex [get_lib_cells */$chosen] 0]
      break
    }
    set chosen $cell
  }
  puts "eco_hold: $name hold [format %.1f $before] -> [format %.1f [get_property $pin slack_min]] ps with $chosen, setup [format %.1f [get_property $pin slack_max]] ps"
}
puts "eco_hold: [llength $endpoints] delay cells"
