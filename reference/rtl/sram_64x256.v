// Wrapper of the 64 x 256 bank macro
module sram_64x256 (
    output wire [255:0] rd_out,
    input  wire [5:0] addr_in,
    input  wire        we_in,
    input  wire [255:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

fakeram7_64x256 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
);

endmodule
