// Reset synchronizer: asynchronous assertion, release after two edges.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};
    end

    assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
