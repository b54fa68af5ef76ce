// Scores, links and pruning masks of every stream's beam
module score_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         start_valid,
    input  wire [1:0]   start_stream,

    input  wire         update_valid,
    input  wire [1:0]   update_stream,
    input  wire [159:0] update_scores,
    input  wire [7:0]   update_link_valid,
    input  wire [23:0]  update_link_parent,
    input  wire [79:0]  update_link_label,
    input  wire [7:0]   update_mask,

    output wire [3:0]   table_first,
    output wire [639:0] table_scores,
    output wire [31:0]  table_link_valid,
    output wire [95:0]  table_link_parent,
    output wire [319:0] table_link_label,
    output wire [31:0]  table_mask
);

genvar s;
generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream
        wire start_hit;
        wire update_hit;
        wire load;
        wire gated_clk;
        reg         first;
        reg [159:0] scores;
        reg [7:0]   link_valid;
        reg [23:0]  link_parent;
        reg [79:0]  link_label;
        reg [7:0]   mask;

        assign start_hit = start_valid & (start_stream == s);
        assign update_hit = update_valid & (update_stream == s);
        assign load = start_hit | update_hit | ~rst_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        // A start leaves hypothesis 0 alone with score 0
        always @(posedge gated_clk) begin
            if (!rst_n || start_hit) begin
                first <= 1'b1;
                scores <= 160'd0;
                link_valid <= 8'd0;
                link_parent <= 24'd0;
                link_label <= 80'd0;
                mask <= 8'd0;
            end else begin
                first <= 1'b0;
                scores <= update_scores;
                link_valid <= update_link_valid;
                link_parent <= update_link_parent;
                link_label <= update_link_label;
                mask <= update_mask;
            end
        end

        assign table_first[s] = first;
        assign table_scores[160*s +: 160] = scores;
        assign table_link_valid[8*s +: 8] = link_valid;
        assign table_link_parent[24*s +: 24] = link_parent;
        assign table_link_label[80*s +: 80] = link_label;
        assign table_mask[8*s +: 8] = mask;
    end
endgenerate

endmodule
