# Global placement, then the scan chains stitched by location
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 6_grid]
apply_dont_use
set ::sdc_mode func
source constraints/$design.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# One tie cell for each constant input, placed beside it
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]

global_placement -density $place_density -pad_left 1 -pad_right 1
set block [ord::get_db_block]

# Clock root of a flop: follow buffers and clock gates back to a port
proc clock_root {iterm} {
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
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# Chains: audio flops alone in one, the clk flops cut into the others along a
# serpentine of horizontal bands, so that each chain stays local.
set core_flops {}
set audio_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk { lappend core_flops [list $inst $x $y] }
    audio_clk { lappend audio_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] is clocked from $root" }
  }
}

set band_height [expr {[[$block getCoreArea] dy] / 64}]
set keyed {}
foreach flop $core_flops {
  lassign $flop inst x y
  set band [expr {int($y / $band_height)}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set audio_order [lmap flop [lsort -integer -index 1 $audio_flops] {lindex $flop 0}]

set chains {}
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chains $chain [lrange $core_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
dict set chains $audio_chain $audio_order

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  # The scan output leaves its tie-off and takes the last flop's output. The
  # tie-off buffer goes with the old net, or write_verilog keeps it driving the
  # port's name and the netlist has two drivers on scan_out.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$driver getName], not a tie-off buffer"
        }
        puts "removing tie-off buffer [$driver getName] of scan_out\[$chain\]"
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm Y] connect $previous
  }
  $bterm connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}

# Tie-offs left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loaded [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    }
  }
  if {!$loaded} {
    puts "removing unloaded tie-off [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

global_connect
write_db [stage_db 7_global]
