// Two-flop synchronizer, cleared synchronously or, with ASYNC_RESET, at once.
module sync_cell #(
    parameter integer WIDTH = 1,
    parameter integer ASYNC_RESET = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;

    generate
        if (ASYNC_RESET != 0) begin : g_async
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    meta <= {WIDTH{1'b0}};
                    q <= {WIDTH{1'b0}};
                end else begin
                    meta <= d;
                    q <= meta;
                end
            end
        end else begin : g_sync
            always @(posedge clk) begin
                if (!rst_n) begin
                    meta <= {WIDTH{1'b0}};
                    q <= {WIDTH{1'b0}};
                end else begin
                    meta <= d;
                    q <= meta;
                end
            end
        end
    endgenerate

endmodule
