# Revision B's rounded log-add index in every lane, edited into revision A's routed netlist

# Netlist and placement for the mapping
set revb_dump ${eco_root}_revb_netlist.txt
set stream [open $revb_dump w]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $stream "R [$row getName] $x $y [$row getOrient] [$row getSpacing] [$row getSiteCount]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master getType] eq "CORE_SPACER"} {
    puts $stream "F [$inst getName] [$master getName] $x $y [$inst getOrient] [$master getWidth]"
    continue
  }
  set line "I [$inst getName] [$master getName] $x $y [$inst getOrient] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    append line " [[$iterm getMTerm] getName]=[$net getName]:[[$iterm getMTerm] getIoType]"
  }
  puts $stream $line
}
close $stream

# Mapping, proved lane by lane before any edit is made. The new cells are
# SLVT: in RVT the rounded index's carry chain left stage C4 up to 31 ps short
# of setup at SS once routed on the fifth full run's database.
exec python3 [file dirname [info script]]/lane_map.py $revb_dump --vt SL --liberty $build_dir/lib --lef {*}$cell_lefs \
  --tcl ${eco_root}_revb_edits.tcl --report ${eco_root}_revb_map.txt >@ stdout 2>@ stderr
source ${eco_root}_revb_edits.tcl
