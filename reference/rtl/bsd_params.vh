// Sizing shared by the RTL and the testbench
// Not every module uses every constant here.
/* verilator lint_off UNUSEDPARAM */
localparam integer BEAM = 6;
localparam integer LANES = 16;
localparam integer STREAMS = 4;
/* verilator lint_on UNUSEDPARAM */
