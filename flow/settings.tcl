# Flow settings of the beam search decoder, read by every stage

set design beam_search_decoder
set build_dir $::env(BUILD_DIR)
# Results repeat exactly only at a fixed thread count: 14 unless the caller pins another.
set threads 14
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty, unpacked by make into the build folder
proc corner_libs {corner} {
  global build_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs [glob $build_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_*.lib]
    }
  }
  return $libs
}

# Macros
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Synthesis
set clock_period_ps 1250
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flop_lib_vt LVT
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.52
# Die and notch, W x H in um, frozen with the RTL at commit ece8047, where 52%
# starting utilization gave them. The floorplan keeps them when the netlist
# changes, and derives an outline only when this list is empty.
set frozen_outline {344.844 215.730 137.916 75.330}
set aspect_ratio 1.6
set notch_width_fraction 0.40
set notch_height_fraction 0.35
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macros
set macro_halo 2.0
set min_macro_edge_gap 14.0
set bank_channel 17.0
# Stacked banks stand one row apart: touching, the upper bank's lowest M4 pin is
# 48 nm from the lower bank's obstruction, where wide metal needs 72 nm.
set bank_stack_gap 0.27
# Placement blockage over the channels of these stream columns: a density in
# percent, or 0 for a soft blockage that global placement keeps out of
set bank_channel_columns {}
set bank_channel_density 0
set ring_channel 15.0
# Width of the M2 obstruction round each macro (flow/macros.tcl)
set macro_edge_m2_band 0.1
# Around a macro's signal pins, this far beyond the halo, the power grid has
# no M5-M8 stack (flow/grid.tcl)
set pin_stack_clearance 1.0
set ring_west_gap 15.0

# Pins
set score_pin_layers {M5 M7}
set state_pin_layers {M4 M6}
set west_pin_layers {M4 M6}

# Scan
set scan_chains 16
set audio_chain 15
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop_pattern DFFHQNx*
set scan_exclude {*_sync*}

# Power grid
set rail_width 0.018
set lower_strap_width 0.12
set lower_strap_spacing 0.072
set lower_strap_pitch 5.4
set lower_strap_offset 0.3
# M8 pitch is twice the M6 pitch, and its offset puts each M8 strap between the
# other net's M6 straps (VSS first, centred at 0.513 and 0.897), so every M5-M8
# stack can pass M6. Elsewhere half of them were blocked. A 1.1 um gap between
# wide straps keeps the 1.0 um spacing rule where the pitch is halved to 5.4.
set upper_strap_width 1.6
set upper_strap_spacing 1.1
set upper_strap_pitch 10.8
set upper_strap_offset {M8 4.755 M9 2.0}
# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um for both.
set upper_layer_resistance 0.01
# Static drop at placement, at sign-off's power corner, with the lanes at the plan's power
set drop_corner TT
set lane_power_mw 14.0

# East part of the L-shaped die, under the notch, in um: x0 y0 x1 y1
proc east_part {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lappend corners [list $x $y]
    }
  }
  if {[llength [lsort -unique $corners]] != 1} {
    error "die is not L-shaped: inner corners $corners"
  }
  lassign [lindex $corners 0] notch_x notch_y
  return [list [expr {double($notch_x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double($notch_y) / $dbu}]]
}

# Placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set place_density 0.62

# Views for OpenROAD sessions
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Slow and fast corners in one session, for the stages that repair at both
proc read_corner_views {} {
  global macro_libs platform
  source $platform/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_timing_views {{corner SS}} {
  global macro_libs platform
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
}

# The synthesis dont_use list also binds every repair, once a design is loaded.
# Scan flops are exempt, so that repair can size the swapped SDFH cells.
proc apply_dont_use {} {
  global dont_use
  foreach pattern [lsearch -all -inline -not -exact $dont_use SDF*] {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc stage_db {name} {
  global build_dir design
  return $build_dir/$design/$name.odb
}
