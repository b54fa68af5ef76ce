# The beam search decoder's targets, from its specification.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the first planned estimate of 52,000.
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Estimated macro power, added to each instance for the static drop.
[power.macro_mw]
fakeram7_64x256 = 1.6
fakeram_256x128 = 1.6
fakeram7_128x64 = 0.6

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["audio_clk"]
modes = ["func"]
period_ns = 5.086
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["audio_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# NPU interfaces, across the notch
[[timing.port]]
name = ["score_*", "state_out_*", "state_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# Transcript, to the DSP across the die
[[timing.port]]
name = ["transcript_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: the NPU never waits, and turnaround stays within its schedule
[[goal]]
figure = "bench_score_accept_pct"
min = 100.0

[[goal]]
figure = "bench_turnaround_cycles"
max = 30

# Frozen outline at RTL freeze: 52% starting utilization over the L-shaped core
# gives a die of 344.844 x 215.730 um less a north-east notch of
# 137.916 x 75.330 um. The figure counts the die's bounding box.
[[goal]]
figure = "die_area_um2"
max = 74393.2
