// Wrapper of the 128 x 64 records macro
module sram_128x64 (
    output wire [63:0] rd_out,
    input  wire [6:0] addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

fakeram7_128x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
);

endmodule
