# Routed ECO, check: the design rule markers of the whole die that the ECO's input did not have
#
# The scratch designs hold every kept wire as a special wire, and the router
# judges neither corner spacing nor every short against special wires. So the
# spliced database is checked here as one design, with every wire an ordinary
# one. A marker counts only if the ECO's input had none of the same rule,
# nets and box, since the input keeps the stock cells' own markers.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db $::env(ECO_CHECK_DB)

set die [[ord::get_db_block] getDieArea]
set all $::env(ECO_CHECK_OUT).all
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $all

proc read_markers {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set markers {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "violation type:*" $line]} {
      continue
    }
    set sources [string trim [lindex $lines [expr {$index + 1}]]]
    set box [string trim [lindex $lines [expr {$index + 2}]]]
    if {![string match "srcs:*" $sources] || ![string match "bbox = *" $box]} {
      error "eco_route_check: unparsed marker at line [expr {$index + 1}] of $path"
    }
    dict set markers [list [string trim $line] $sources $box] 1
  }
  return $markers
}

set found [read_markers $all]
set base {}
if {[info exists ::env(ECO_CHECK_BASE)] && $::env(ECO_CHECK_BASE) ne ""} {
  set base [read_markers $::env(ECO_CHECK_BASE)]
}
set stream [open $::env(ECO_CHECK_OUT) w]
set new 0
dict for {marker unused} $found {
  if {![dict exists $base $marker]} {
    lassign $marker type sources box
    puts $stream "$type\n\t$sources\n\t$box"
    incr new
  }
}
close $stream
puts "eco_route_check: [dict size $found] markers on the die, [dict size $base] in the input, $new new"
