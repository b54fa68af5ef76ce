// Latch-based clock gate, mapped to ICGx1_ASAP7_75t_R by synthesis.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    // The enable latch is the gate's own, open while clk is low.
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!clk)
            enable_latched = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gated_clk = clk & enable_latched;

endmodule
