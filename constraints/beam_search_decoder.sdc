# Beam search decoder constraints (ps, fF)
if {![info exists ::sdc_mode]} {
  if {[info exists ::MODE]} {
    set ::sdc_mode $::MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set ::sdc_mode func
  }
}
if {$::sdc_mode ni {func shift}} {
  error "unknown mode $::sdc_mode"
}
source /opt/signoff/sdc.tcl

# Clocks
if {$::sdc_mode eq "shift"} {
  set core_period 10000
  set audio_period 10000
} else {
  set core_period 1250
  set audio_period 5086
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name audio_clk -period $audio_period [get_ports audio_clk]
set_clock_uncertainty -setup 120 [get_clocks audio_clk]
set_clock_uncertainty -hold 8 [get_clocks audio_clk]

# Test controls
if {$::sdc_mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}
# Scan mode and shift enable are static within a mode, so each mode times one setting.
set_case_analysis $test_value [get_ports scan_mode]
set_case_analysis $test_value [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have only a typical view, so they take the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# clk: scores in, states out and back, across the notch from the NPU
set core_outside [at_mean_arrival clk]
set npu_inputs [get_ports -filter "direction == input" {score_* state_out_* state_in_*}]
set npu_outputs [get_ports -filter "direction == output" {score_* state_out_* state_in_*}]
set_input_delay {*}$core_outside -max 500 $npu_inputs
set_input_delay {*}$core_outside -min 0 $npu_inputs
set_output_delay {*}$core_outside -max 560 $npu_outputs
set_output_delay {*}$core_outside -min 0 $npu_outputs

# audio_clk: transcript to the DSP
set audio_outside [at_mean_arrival audio_clk]
set_input_delay {*}$audio_outside -max 2500 [get_ports transcript_ready]
set_input_delay {*}$audio_outside -min 0 [get_ports transcript_ready]
set_output_delay {*}$audio_outside -max 2500 [get_ports {transcript_valid transcript_data*}]
set_output_delay {*}$audio_outside -min 0 [get_ports {transcript_valid transcript_data*}]

# Scan ports: chains 0 to 14 on clk, chain 15 on audio_clk. They take the NPU
# ports' budgets in both modes, since the chains' ends stay timed in func mode.
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[15\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 560 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$audio_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$audio_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$audio_outside -max 560 [get_ports {scan_out[15]}]
set_output_delay {*}$audio_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and audio_rst_n are asynchronous: they enter the reset synchronizers
# and the unscanned port flops, so they get a bound instead of a clocked check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n audio_rst_n}]
set_false_path -hold -from [get_ports {rst_n audio_rst_n}]

# Transcript FIFO crossings
# The Gray pointers cross through two-flop synchronizers. Each bound is one core
# period, so that the bits of a pointer arrive within one write of each other.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_cells *u_write_pointer_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_write_pointer_sync.meta*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks audio_clk] -to [get_cells *u_read_pointer_sync.meta*]
set_false_path -hold -from [get_clocks audio_clk] -to [get_cells *u_read_pointer_sync.meta*]
# A word is read only after the write pointer that covers it has passed the
# synchronizer, two audio periods later, so one core period is ample.
set_max_delay -ignore_clock_latency 1250 -from [get_cells *transcript.words*] -to [get_clocks audio_clk]
set_false_path -hold -from [get_cells *transcript.words*] -to [get_clocks audio_clk]
# The core reset is copied into the audio domain through a reset synchronizer,
# and the audio reset into the core domain through a two-flop synchronizer.
# Their asynchronous inputs get the same bound.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_cells *u_core_reset_audio.stages*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_core_reset_audio.stages*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks audio_clk] -to [get_cells *u_audio_reset_sync.meta*]
set_false_path -hold -from [get_clocks audio_clk] -to [get_cells *u_audio_reset_sync.meta*]
