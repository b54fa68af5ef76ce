# Port delays of the hand-off check: every port at zero delay from its own clock

set core_inputs [concat [get_ports -filter "direction == input" {rst_n score_* state_out_* state_in_*}] \
                   [get_ports {scan_in[*]} -filter "name != scan_in\[15\]"]]
set core_outputs [concat [get_ports -filter "direction == output" {score_* state_out_* state_in_*}] \
                    [get_ports {scan_out[*]} -filter "name != scan_out\[15\]"]]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock audio_clk [get_ports {transcript_ready audio_rst_n scan_in[15]}]
set_output_delay 0 -clock audio_clk [get_ports {transcript_valid transcript_data[*] scan_out[15]}]

# The resets are asynchronous and synchronized inside, so only their setup to
# the clock is a figure of the block.
set_false_path -hold -from [get_ports {rst_n audio_rst_n}]
