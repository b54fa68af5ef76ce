# Constraints of one mode, written out with the port budgets' reference pins resolved
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}
read_physical_views
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $build_dir/lib/ungated/[file tail $lib]
    }
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)

# With every corner loaded, at_mean_arrival picks the register nearest the
# mean at all three, so one reference pin serves each corner.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::sdc_mode $mode
set ::clock_tree_built 1
source constraints/$design.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_VIEWS)/${design}_$mode.sdc
