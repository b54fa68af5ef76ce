# Antennas, filler, the final database and its views, and the parasitics for final timing
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db [stage_db 12_eco_hold]
set reports $build_dir/$design/reports
set out $build_dir/$design

# Antennas. The kit's technology LEF has no antenna rules and its libraries no
# diode cell, so the check is kept for the record and there is nothing to repair.
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
puts "antenna: $antenna_nets nets in violation"

# Filler in every gap of the rows. The placer takes the filler whose Vt implant
# matches the cells beside a gap, so every flavour is offered.
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# The M2 obstructions round the macros (flow/macros.tcl) only steer the
# router. They are no layout, so they go before the views are written, and a
# wire within them is judged against the macros' own obstructions.
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  # The notch's obstructions on every layer are the database's own
  if {[$obstruction isSystemReserved]} {
    continue
  }
  if {[[$box getTechLayer] getName] eq "M2" && [$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "$removed M2 obstructions round the macros removed"

# Database, DEF and netlist, ahead of extraction, which drops the router's patches
write_db [stage_db 13_final]
write_def $out/final.def
write_verilog -remove_cells $filler_masters $out/final.v

# Parasitics from the kit's extraction rules. Timing on them runs in
# flow/final_timing.tcl, one session for each mode and corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
