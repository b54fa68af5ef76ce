# Revision B's layout views: database, DEF, netlist and parasitics of the routed ECO
source flow/settings.tcl
read_physical_views
read_db $::env(REVB_INPUT)
set layout $::env(REVB_LAYOUT)
set filler_masters {}
foreach tag $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
# Filler in any gap that the new cells left, as the final stage places it
filler_placement $filler_masters
check_placement -verbose
global_connect

write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $filler_masters $layout/final.v

# Parasitics after the views are written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
