// Sizing shared by the RTL and the testbench
localparam integer BEAM = 8;
localparam integer LANES = 16;
localparam integer STREAMS = 4;
