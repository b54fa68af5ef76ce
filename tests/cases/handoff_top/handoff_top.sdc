# Chip-side constraints of the hand-off check (ps, fF): the block's clocks, test settings, drivers and loads

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name audio_clk -period 5086 [get_ports audio_clk]
set_clock_uncertainty -setup 120 [get_clocks audio_clk]
set_clock_uncertainty -hold 8 [get_clocks audio_clk]

# Functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The model's arcs already hold the block's derates, so the block gets none here.
