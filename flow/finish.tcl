# Antennas, filler, the final database and its views, and timing on extracted parasitics at SS and FF
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_corner_views
read_db [stage_db 12_eco_vt]
set ::sdc_mode func
set ::clock_tree_built 1
source constraints/$design.sdc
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

# Database, DEF and netlist, ahead of extraction, which drops the router's patches
write_db [stage_db 13_final]
write_def $out/final.def
write_verilog -remove_cells $filler_masters $out/final.v

# Parasitics from the kit's extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}

# Timing at both corners
report_worst_slack -max -digits 1 > $reports/final_slack.txt
report_tns -max -digits 1 >> $reports/final_slack.txt
report_worst_slack -min -digits 1 >> $reports/final_slack.txt
report_tns -min -digits 1 >> $reports/final_slack.txt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/final_slack.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $reports/final_slack.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts [exec cat $reports/final_slack.txt]
