# Parasitics of the detailed route, for the ECOs that follow it
#
# This session writes no database: extract_parasitics drops the router's
# patch rectangles from the block, and a database written after it lost
# them, which left 33,322 V1 enclosure markers in the GDS.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_physical_views
read_db [stage_db 11_droute]
set block [ord::get_db_block]

# A net that has an instance's name loses its parasitics in the SPEF reader,
# which takes NAME:N for a pin of the instance. flow/eco_vt.tcl renames the
# same nets in the database.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "extract: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$design/11_droute.spef
