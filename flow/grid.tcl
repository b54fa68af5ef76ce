# Taps and power grid: M1/M2 rails, M5/M6 straps over the macros, M8/M9 straps with pins on M9
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_timing_views
read_db [stage_db 5_scan]

# Taps, with rows kept clear of the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lower_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $lower_strap_pitch -offset 0.513
# M8 and M9 carry no signals, so their pitch is the one the lanes need over the whole die.
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing 1.6 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so M8 takes its stacks from M5. Default via
# arrays break the cut spacing of V6, V7 and V8 on this kit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: the M5 straps that cross them take their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the platform's technology, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, and each net's grid connected
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "unconnected supply pins: [lrange $floating 0 20]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 6_grid]
