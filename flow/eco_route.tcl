# Routed ECO, first session: edits timed on the routed parasitics, and legal places for the changed cells
#
# The edits come from the script named by ECO_EDITS, which may add, remove,
# resize or reconnect cells. This session finds what they changed by comparing
# the netlist before and after, so an edit script needs no bookkeeping. Only
# the nets whose pins changed or moved lose their wires. Every other wire stays
# as it is, and the routing steps of flow/eco_route.mk lay the touched nets
# around them.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views

set eco_input $::env(ECO_INPUT)
set eco_edits $::env(ECO_EDITS)
set eco_root [file rootname $::env(ECO_OUTPUT)]
read_db $eco_input
apply_dont_use
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed wires, from ECO_SPEF, which must belong to the
# input's wires. Extraction here would drop the router's patch rectangles from
# the database that this session writes. Estimates go in first, so that a net
# the edits change is estimated again from placement instead of losing its
# parasitics.
estimate_parasitics -placement
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  error "ECO_SPEF must name the parasitics of the input's wires"
}
set spef $::env(ECO_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set log [open ${eco_root}_timing.txt w]
proc note {text} {
  global log
  puts $text
  puts $log $text
}
proc slack_ps {type} {
  return [format %.1f [expr {[sta::worst_slack_cmd $type] * 1e12}]]
}
note "before edits: setup [slack_ps max] ps, hold [slack_ps min] ps"

# Filler cells come out before the edits and go back after legalization
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers > 0} {
  remove_fillers
}

# Netlist and placement before the edits
set cells_before {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

source $eco_edits

# Cells that the edits added or resized are legalized, and every other cell is
# locked where it stands
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set changed_cells $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {$fillers > 0} {
  filler_placement $filler_masters
}
check_placement -verbose

# A locked cell cannot move, but the edit script may have moved one itself
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      dict set changed_cells $name 1
    }
  }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    dict set changed_cells $name 1
    incr removed_cells
  }
}

# Touched nets: new nets, nets whose pins changed, and every net on a cell
# that was added, resized or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
dict for {name unused} $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# Nets whose old wires block a touched net, named by the router's markers in
# an earlier try, are routed again too
if {[info exists ::env(ECO_FREE_NETS)] && $::env(ECO_FREE_NETS) ne ""} {
  set stream [open $::env(ECO_FREE_NETS)]
  foreach name [split [string trim [read $stream]] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: net $name of ECO_FREE_NETS is not in the design"
    }
    dict set touched $name 1
  }
  close $stream
}
# Signal nets of an earlier route's markers, such as the detailed route's
# last ones, are routed again too
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
  set stream [open $::env(ECO_MARKERS)]
  set marker_nets 0
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: net $name of the markers in $::env(ECO_MARKERS) is not in the design"
      }
      if {![$net isSpecial] && ![dict exists $touched $name]} {
        dict set touched $name 1
        incr marker_nets
      }
    }
  }
  close $stream
  note "markers of $::env(ECO_MARKERS): $marker_nets more nets to route again"
}
set clock_nets {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
}
if {[llength $clock_nets] > 0 && [info exists ::env(ECO_KEEP_CLOCK)] && $::env(ECO_KEEP_CLOCK) eq "1"} {
  error "eco_route: the edits touch [llength $clock_nets] clock nets: [lrange $clock_nets 0 9]"
}
note "edits: [dict size $changed_cells] cells added, resized, moved or removed ($removed_cells removed), [dict size $touched] nets touched ([llength $clock_nets] of them clock nets)"
note "after edits, estimated on the touched nets: setup [slack_ps max] ps, hold [slack_ps min] ps"
report_check_types -max_slew -max_capacitance -violators > ${eco_root}_electrical.txt
close $log

# The touched nets lose their wires and guides. The router lays new ones.
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set stream [open ${eco_root}.touched w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open ${eco_root}.cells w]
puts $stream [join [lsort [dict keys $changed_cells]] \n]
close $stream
global_connect
write_db ${eco_root}_edited.odb
