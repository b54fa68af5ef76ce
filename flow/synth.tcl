# Synthesis (Yosys)
yosys -import
source [file dirname [info script]]/settings.tcl

set lib_files [corner_libs SS]
set lib_args {}
foreach lib $lib_files {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $lib_files $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach dir $::env(RTL_INCLUDE) {
  lappend slang_args -I $dir
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
# Kept as a black box, so that its instances can be mapped by name
lappend slang_args --blackboxed-module clock_gate
if {[info exists ::env(SLANG_EXTRA)]} {
  lappend slang_args {*}$::env(SLANG_EXTRA)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Clock gates onto the kit's ICG, scan enable on SE
techmap -map [file dirname [info script]]/clock_gate_map.v
hierarchy -check -top $design

# Arrays are mapped to plain registers ahead of synth, and synth keeps
# flip-flops out of read ports. Otherwise Yosys widens some arrays and moves
# registers across the log-add table, and the flip-flops lose the RTL's names.
# These are the passes of 'memory' less memory_dff, memory_share and
# opt_mem_widen. memory_share merged the write ports of the gather's four
# spine words, so that streams 0 and 1 shared one multiplexer: banks 2 and 3
# then fed the spine register of stream 0 in the other bank channel too, and
# global routing overflowed over the banks (245 gcells).
yosys proc
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_collect
memory_map

# Generic synthesis, no adder map and no ABC pass of its own
synth -flatten -top $design -run :fine -noabc -nordff
synth -top $design -run fine: -noabc
yosys rename -wire
opt -purge

# Flops from the first Vt only
dfflibmap -liberty [lsearch -inline -glob $lib_files *SEQ_${flop_lib_vt}_*] {*}$dont_use_args
opt
setundef -zero

# Logic over all three Vts, mapped for delay
set constraints $build_dir/$design/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build_dir/$design/reports/synth_check.txt check
tee -o $build_dir/$design/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/$design/synth.v
