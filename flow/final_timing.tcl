# Final timing at one mode and corner, on the final database and its SPEF
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $build_dir/$design
set spef $out/final.spef

# Liberty of one corner. With several corners loaded, the port budgets'
# reference register is the one nearest the mean at all of them, which is not
# the one that sign-off, a corner at a time, takes.
# The SEQ libraries are read from lib/ungated, where the condition on the ICG
# cells' falling clock arc is removed. With it, scan_en held at 1 leaves every
# register behind a clock gate untimed in shift mode.
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $build_dir/lib/ungated/[file tail $lib]
  }
  read_liberty $lib
}
read_db [stage_db 13_final]

# The SPEF goes in ahead of the SDC, whose port budgets pick their reference
# register from the clock arrivals. It is read again afterwards, since a load
# set after the parasitics is timed wrongly until they are read again.
read_spef $spef
set ::sdc_mode $mode
set ::clock_tree_built 1
source constraints/$design.sdc
read_spef $spef

# Slack
set report $out/reports/final_timing_${mode}_$corner.txt
set summary [format "final timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
               [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set file [open $report w]
puts $file $summary
close $file
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 5 -digits 1 >> $report

# Worst paths and electrical limits
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts $summary
