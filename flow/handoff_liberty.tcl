# Liberty timing models of the final database: HANDOFF_PASS=derates once, then model for each corner
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set pass $::env(HANDOFF_PASS)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)

# write_timing_model leaves out set_timing_derate. The SDC's derates are put
# into copies of the views instead: cell derates into the cell_rise and
# cell_fall tables of the Liberty, net derates into the resistances of the
# SPEF, the late factors into the copies read for max paths and the early ones
# into those for min paths. The table holds {kind name side} factors, kind
# cell or net, name a library cell or * for all.
proc derate_table {calls} {
  set table [dict create]
  foreach call $calls {
    set objects {}
    if {![string is double -strict [lindex $call end]]} {
      set objects [lindex $call end]
      set call [lrange $call 0 end-1]
    }
    set value [lindex $call end]
    set flags [lrange $call 0 end-1]
    set kinds {}
    foreach flag $flags {
      switch -- $flag {
        -early - -late {}
        -cell_delay { lappend kinds cell }
        -net_delay { lappend kinds net }
        default { error "derate flag $flag is not carried into the models: $call" }
      }
    }
    if {$kinds eq ""} {
      set kinds {cell net}
    }
    set side [expr {"-early" in $flags ? "early" : "late"}]
    if {[llength $objects] == 0} {
      foreach kind $kinds {
        dict set table $kind * $side $value
      }
    }
    foreach object $objects {
      if {$kinds ne "cell" || [catch {$object liberty_library}]} {
        error "only cell derates on library cells are carried into the models: $call"
      }
      dict set table cell [get_name $object] $side $value
    }
  }
  foreach kind {cell net} {
    foreach side {early late} {
      if {![dict exists $table $kind * $side]} {
        error "the SDC sets no $side $kind derate for the whole design"
      }
    }
  }
  return $table
}

proc scale_quoted {line factor} {
  set parts [split $line "\""]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set numbers [lmap number [split [lindex $parts $index] ","] {format %.6g [expr {[string trim $number] * $factor}]}]
    lset parts $index [join $numbers ", "]
  }
  return [join $parts "\""]
}

proc derated_liberty {source target table side} {
  set input [open $source]
  set output [open $target w]
  set factor [dict get $table cell * $side]
  set scaling 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\).*)$} $line -> head name tail]} {
      set line "$head${name}_$side$tail"
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set factor [expr {[dict exists $table cell $cell $side] ? [dict get $table cell $cell $side] : [dict get $table cell * $side]}]
    } elseif {!$scaling && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set scaling 1
    }
    if {$scaling} {
      if {[string first "\"" $line] >= 0 && ![regexp {^\s*index_} $line]} {
        set line [scale_quoted $line $factor]
      }
      if {[string first "\}" $line] >= 0} {
        set scaling 0
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# A wire's delay scales with its resistance at a fixed capacitance, so the
# net derate goes into each resistor of the *RES sections.
proc derated_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  fconfigure $input -buffersize 1048576
  fconfigure $output -buffersize 1048576
  set resistors 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set resistors [string equal -length 4 $line "*RES"]
    } elseif {$resistors && [regexp {^(\d+ \S+ \S+ )(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[format %.6g [expr {$value * $factor}]]$tail"
    }
    puts $output $line
  }
  close $input
  close $output
}

read_physical_views
source $platform/liberty_suppressions.tcl

# Derates: the SDC read once with its derates recorded, not applied
if {$pass eq "derates"} {
  read_timing_views SS
  read_db $::env(HANDOFF_DB)
  set derate_calls {}
  proc set_timing_derate {args} {
    lappend ::derate_calls $args
  }
  set ::sdc_mode func
  source constraints/$design.sdc
  set derates [derate_table $derate_calls]
  foreach side {early late} {
    derated_spef $::env(HANDOFF_SPEF) $work/parasitics_$side.spef [dict get $derates net * $side]
  }
  set channel [open $work/derates.txt w]
  puts $channel $derates
  close $channel
  puts "derates: $derates"
  exit
}

# Model of one corner: max paths on the late copies, min paths on the early ones
set corner $::env(HANDOFF_CORNER)
set channel [open $work/derates.txt]
set derates [read $channel]
close $channel
set libraries $work/liberty_$corner
file delete -force $libraries
file mkdir $libraries
foreach {side min_max} {late -max early -min} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $build_dir/lib/ungated/[file tail $lib]
    }
    set copy $libraries/[file rootname [file tail $lib]]_$side.lib
    derated_liberty $lib $copy $derates $side
    read_liberty $min_max $copy
  }
}
read_db $::env(HANDOFF_DB)
read_spef -max $work/parasitics_late.spef
read_spef -min $work/parasitics_early.spef

# write_timing_model counts the clock port's driving cell into every arc, and
# adds the output load of the table to the SDC's load, so the chip's drivers
# and loads would count twice. The SDC's are dropped, and so are its derates,
# which the copies above already hold.
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_timing_derate {args} {}
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc

set late_file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $late_file
file delete -force $libraries

# A Liberty arc has one delay, and write_timing_model takes the late one, so a
# hold check at the chip would see the late clock-to-output. In the early copy
# each output table is moved from the late arrival at the pin to the early
# one, and its load-dependent part is scaled from the late cell derate to the
# early one. The chip reads the copy with -min.
proc arrival {port transition min_max} {
  set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $min_max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

proc early_table {block transition early late ratio} {
  set start [string first "cell_$transition\(" $block]
  if {$start < 0} {
    return $block
  }
  if {[string first "cell_$transition\(" $block [expr {$start + 1}]] >= 0} {
    error "more than one cell_$transition table on one output"
  }
  if {$early eq "" || $late eq ""} {
    error "no early or late arrival for the cell_$transition table"
  }
  set values_start [string first "values(\"" $block $start]
  set values_end [string first "\")" $block $values_start]
  set numbers [split [string range $block [expr {$values_start + 8}] [expr {$values_end - 1}]] ","]
  set moved [lmap number $numbers {format %.5f [expr {$early + $ratio * ([string trim $number] - $late)}]}]
  return [string replace $block [expr {$values_start + 8}] [expr {$values_end - 1}] [join $moved ","]]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set ratio [expr {[dict get $derates cell * early] / [dict get $derates cell * late]}]
set text [read_file $late_file]
set early_text [regsub {^library \(\S+\)} $text "library (${design}_${corner}_early)"]
set moved 0
foreach line [regexp -all -inline {\n    pin\("[^"]+"\) \{\n      direction : output;} $text] {
  regexp {pin\("([^"]+)"\)} $line -> port
  set start [string first $line $early_text]
  set end [string first "\n    \}\n" $early_text [expr {$start + 1}]]
  set block [string range $early_text $start $end]
  if {![string match "*timing()*" $block]} {
    continue
  }
  foreach transition {rise fall} {
    set block [early_table $block $transition [arrival $port $transition min] [arrival $port $transition max] $ratio]
  }
  set early_text [string replace $early_text $start $end $block]
  incr moved
}
set channel [open $views/${design}_${corner}_early.lib w]
puts -nonewline $channel $early_text
close $channel
puts "liberty $corner: late model, and its early copy with $moved outputs moved"
