// One lane of the candidate search: scores each candidate and keeps its best BEAM.
// A candidate is summed in A2, log-added with a stored blank in X3 and C4 when it
// is a duplicate, and inserted into the sorted list in S5. Entries with equal
// scores keep arrival order, and a beat-0 candidate inserts into an empty list.
module score_lane (
    clk,
    rst_n,
    a2_valid,
    a2_first,
    a2_hyp,
    a2_logprob,
    a2_parent_score,
    a2_insert,
    a2_dup,
    a2_dup_hyp,
    blank_store,
    a2_candidate,
    s5_first,
    s5_beat,
    list_next,
    list_valid_next
);

parameter [2:0] LANE = 3'd0;

`include "bsd_params.vh"

input wire clk;
input wire rst_n;

// A2 stage
input wire a2_valid;
input wire a2_first;
input wire [2:0] a2_hyp;
input wire [15:0] a2_logprob;
input wire [19:0] a2_parent_score;
input wire a2_insert;
input wire a2_dup;
input wire [2:0] a2_dup_hyp;
input wire [159:0] blank_store;
output wire [19:0] a2_candidate;

// S5 stage
input wire s5_first;
input wire [5:0] s5_beat;
output wire [BEAM*30-1:0] list_next;
output wire [BEAM-1:0] list_valid_next;

// A2 candidate sum
wire signed [20:0] a2_sum = {a2_parent_score[19], a2_parent_score} + {{5{a2_logprob[15]}}, a2_logprob};
assign a2_candidate = (a2_sum[20] == a2_sum[19]) ? a2_sum[19:0] : {a2_sum[20], {19{~a2_sum[20]}}};

reg  [19:0] x3_candidate;
reg  [19:0] x3_blank;
reg         x3_insert;
reg         x3_dup;
reg  [3:0]  x3_tag;

always @(posedge clk) begin
    if (!rst_n) begin
        x3_insert <= 1'b0;
        x3_dup <= 1'b0;
    end else begin
        x3_insert <= a2_valid & (a2_insert | a2_dup);
        x3_dup <= a2_valid & a2_dup & ~a2_first;
    end
end

always @(posedge clk) begin
    x3_candidate <= a2_candidate;
    x3_blank <= blank_store[a2_dup_hyp*20 +: 20];
    if (a2_first)
        x3_tag <= {LANE, 1'b1};
    else if (a2_dup)
        x3_tag <= {a2_dup_hyp, 1'b1};
    else
        x3_tag <= {a2_hyp, 1'b0};
end

// X3 difference and maximum
wire [20:0] x3_forward = {x3_candidate[19], x3_candidate} - {x3_blank[19], x3_blank};
wire [20:0] x3_backward = {x3_blank[19], x3_blank} - {x3_candidate[19], x3_candidate};
wire        x3_blank_larger = x3_forward[20];
// Revision A reads the distance in whole table steps, so the low bits are left over.
/* verilator lint_off UNUSEDSIGNAL */
wire [20:0] x3_difference = x3_blank_larger ? x3_backward : x3_forward;
/* verilator lint_on UNUSEDSIGNAL */
wire        x3_far = |x3_difference[20:14];

reg  [19:0] c4_maximum;
reg  [6:0]  c4_distance;
reg         c4_insert;
reg  [3:0]  c4_tag;

always @(posedge clk) begin
    if (!rst_n)
        c4_insert <= 1'b0;
    else
        c4_insert <= x3_insert;
end

// A plain candidate takes the largest distance so that its correction is zero.
// Only the distance in table steps (2^-3 nat) is kept.
always @(posedge clk) begin
    c4_maximum <= (x3_dup & x3_blank_larger) ? x3_blank : x3_candidate;
    c4_distance <= (x3_dup & ~x3_far) ? x3_difference[13:7] : 7'h7f;
    c4_tag <= x3_tag;
end

// C4 correction
wire [7:0]  correction_index = {1'b0, c4_distance};
wire [9:0]  c4_correction;

logadd_table table_unit (
    .index(correction_index),
    .value(c4_correction)
);

wire [20:0] c4_sum = {c4_maximum[19], c4_maximum} + {11'd0, c4_correction};
wire [19:0] c4_score = (c4_sum[20] == c4_sum[19]) ? c4_sum[19:0] : 20'h7ffff;

// The score is kept with its sign bit inverted so that S5 compares unsigned.
reg  [19:0] s5_key;
reg         s5_insert;
reg  [3:0]  s5_tag;

always @(posedge clk) begin
    if (!rst_n)
        s5_insert <= 1'b0;
    else
        s5_insert <= c4_insert;
end

always @(posedge clk) begin
    s5_key <= {~c4_score[19], c4_score[18:0]};
    s5_tag <= c4_tag;
end

// S5 list insertion
reg  [19:0] list_key [0:BEAM-1];
reg  [9:0]  list_tag [0:BEAM-1];
reg  [BEAM-1:0] list_valid;

wire [BEAM-1:0] live = list_valid & {BEAM{~s5_first}};
wire [BEAM-1:0] take;
wire [29:0]     incoming = {s5_key, s5_beat, s5_tag};

genvar j;
generate
    for (j = 0; j < BEAM; j = j + 1) begin : slot
        wire [29:0] above;
        wire [29:0] chosen;

        assign take[j] = s5_insert & (~live[j] | (s5_key > list_key[j]));

        if (j == 0) begin : head
            assign above = incoming;
        end else begin : body
            assign above = take[j-1] ? {list_key[j-1], list_tag[j-1]} : incoming;
        end

        assign chosen = take[j] ? above : {list_key[j], list_tag[j]};
        assign list_next[j*30 +: 30] = {~chosen[29], chosen[28:0]};
        if (j == 0) begin : head_valid
            assign list_valid_next[j] = live[j] | s5_insert;
        end else begin : body_valid
            assign list_valid_next[j] = live[j] | (s5_insert & live[j-1]);
        end

        always @(posedge clk) begin
            if (!rst_n)
                list_valid[j] <= 1'b0;
            else
                list_valid[j] <= list_valid_next[j];
        end

        always @(posedge clk) begin
            list_key[j] <= chosen[29:10];
            list_tag[j] <= chosen[9:0];
        end
    end
endgenerate

endmodule
