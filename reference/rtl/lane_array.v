// Sixteen score lanes, the beat-0 blank store and the snapshot of all lane lists.
// Lane i scores label 16k+i of beat k, and lanes 0 to 7 also keep the blank of
// hypothesis i for later duplicates. The lists are copied into a clock-gated
// bank as the last beat of a frame inserts, while the next frame starts.
module lane_array (
    clk,
    rst_n,
    test_enable,
    beat_valid,
    beat_first,
    beat_last,
    beat_index,
    beat_hyp,
    logprob,
    parent_score,
    insert,
    dup,
    dup_hyp,
    snap_valid,
    snap_entry,
    snap_full
);

`include "bsd_params.vh"

input  wire                      clk;
input  wire                      rst_n;
input  wire                      test_enable;

// A2 stage
input  wire                      beat_valid;
input  wire                      beat_first;
input  wire                      beat_last;
input  wire [5:0]                beat_index;
input  wire [2:0]                beat_hyp;
input  wire [255:0]              logprob;
input  wire [319:0]              parent_score;
input  wire [15:0]               insert;
input  wire [15:0]               dup;
input  wire [47:0]               dup_hyp;

// snapshot
output reg                       snap_valid;
output reg  [16*BEAM*30-1:0]     snap_entry;
output reg  [16*BEAM-1:0]        snap_full;

// stage control
reg         x3_first;
reg         x3_last;
reg  [5:0]  x3_beat;
reg         c4_first;
reg         c4_last;
reg  [5:0]  c4_beat;
reg         s5_first;
reg         s5_last;
reg  [5:0]  s5_beat;

always @(posedge clk) begin
    if (!rst_n) begin
        x3_first <= 1'b0;
        x3_last <= 1'b0;
        c4_first <= 1'b0;
        c4_last <= 1'b0;
        s5_first <= 1'b0;
        s5_last <= 1'b0;
        snap_valid <= 1'b0;
    end else begin
        x3_first <= beat_valid & beat_first;
        x3_last <= beat_valid & beat_last;
        c4_first <= x3_first;
        c4_last <= x3_last;
        s5_first <= c4_first;
        s5_last <= c4_last;
        snap_valid <= s5_last;
    end
end

always @(posedge clk) begin
    x3_beat <= beat_index;
    c4_beat <= x3_beat;
    s5_beat <= c4_beat;
end

// blank store
reg  [159:0]       blank_store;
// Lanes 8 to 15 never score a blank, so their sums go unused here.
/* verilator lint_off UNUSEDSIGNAL */
wire [16*20-1:0]   candidate;
/* verilator lint_on UNUSEDSIGNAL */
wire [16*BEAM*30-1:0] list_next;
wire [16*BEAM-1:0] list_valid_next;

always @(posedge clk) begin
    if (beat_valid & beat_first)
        blank_store <= candidate[159:0];
end

// lanes
genvar i;
generate
    for (i = 0; i < 16; i = i + 1) begin : lane
        score_lane #(
            .LANE(i[2:0])
        ) lane_unit (
            .clk(clk),
            .rst_n(rst_n),
            .a2_valid(beat_valid),
            .a2_first(beat_first),
            .a2_hyp(beat_hyp),
            .a2_logprob(logprob[16*i +: 16]),
            .a2_parent_score(parent_score[20*i +: 20]),
            .a2_insert(insert[i]),
            .a2_dup(dup[i]),
            .a2_dup_hyp(dup_hyp[3*i +: 3]),
            .blank_store(blank_store),
            .a2_candidate(candidate[20*i +: 20]),
            .s5_first(s5_first),
            .s5_beat(s5_beat),
            .list_next(list_next[i*BEAM*30 +: BEAM*30]),
            .list_valid_next(list_valid_next[i*BEAM +: BEAM])
        );
    end
endgenerate

// snapshot bank
wire snap_clk;

clock_gate snap_gate (
    .clk(clk),
    .enable(s5_last | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(snap_clk)
);

always @(posedge snap_clk) begin
    if (!rst_n)
        snap_full <= {16*BEAM{1'b0}};
    else
        snap_full <= list_valid_next;
end

always @(posedge snap_clk) begin
    snap_entry <= list_next;
end

endmodule
