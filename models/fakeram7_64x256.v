// Behavioural model of the 64 x 256 bank macro
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

reg [255:0] memory [0:63];

// As in the kit's fakeram models, a write also reads the old word and the
// output is unknown after a cycle without chip enable. Writes replace the word.
always @(posedge clk) begin
    if (ce_in) begin
        if (we_in)
            memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
    end else begin
        rd_out <= {256{1'bx}};
    end
end

endmodule
