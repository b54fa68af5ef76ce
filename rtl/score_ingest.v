// Score port, stream states and the lanes' D1 stage.
// We register each score beat, count it against its frame, keep the two-deep
// command queue and the state of every stream, and drive the lanes with the
// parent scores, insert and duplicate flags of the beat. A frame for a stream
// that is not ready, or of the wrong length, never reaches the merge.
module score_ingest (
    input  wire         clk,
    input  wire         rst_n,

    // score port
    input  wire         score_tvalid,
    input  wire         score_tready,
    input  wire [255:0] score_tdata,
    input  wire         score_tlast,
    input  wire [1:0]   score_tdest,
    input  wire [0:0]   score_tuser,

    // score table
    input  wire [3:0]   table_first,
    input  wire [639:0] table_scores,
    input  wire [31:0]  table_link_valid,
    input  wire [95:0]  table_link_parent,
    input  wire [319:0] table_link_label,
    input  wire [31:0]  table_mask,

    // D1 stage to the lanes
    output reg          beat_valid,
    output reg          beat_first,
    output reg          beat_last,
    output reg  [5:0]   beat_index,
    output reg  [2:0]   beat_hyp,
    output reg  [255:0] logprob,
    output wire [319:0] parent_score,
    output reg  [15:0]  insert,
    output reg  [15:0]  dup,
    output reg  [47:0]  dup_hyp,

    // frame to the merge
    output reg          frame_valid,
    output reg  [1:0]   frame_stream,
    output reg          frame_first,
    output reg  [15:0]  frame_index,

    // stream events
    output reg          start_valid,
    output reg  [1:0]   start_stream,
    output reg          flush_valid,
    output reg  [1:0]   flush_stream,
    input  wire         flush_done_valid,
    input  wire [1:0]   flush_done_stream,
    input  wire         return_done_valid,
    input  wire [1:0]   return_done_stream,
    input  wire         return_bad_valid,
    input  wire [1:0]   return_bad_stream,
    input  wire         return_error_valid,
    input  wire [1:0]   return_error_stream,
    input  wire [3:0]   return_error_code,
    input  wire [3:0]   init_return_busy,
    output wire [3:0]   stream_init,
    output wire [3:0]   command_queued,

    // errors
    output reg          error_valid,
    output reg  [1:0]   error_stream,
    output reg  [3:0]   error_code
);

`include "bsd_params.vh"

localparam integer LAST_HYP_COUNT = BEAM - 1;
localparam [2:0] LAST_HYP = LAST_HYP_COUNT[2:0];
localparam [2:0] IDLE = 3'd0;
localparam [2:0] INIT = 3'd1;
localparam [2:0] READY = 3'd2;
localparam [2:0] BUSY = 3'd3;
localparam [2:0] FLUSH = 3'd4;

integer i;
integer j;
integer lane;

// score port register
reg         port_valid;
reg [255:0] port_data;
reg         port_last;
reg [1:0]   port_dest;
reg         port_user;

always @(posedge clk) begin
    if (!rst_n) begin
        port_valid <= 1'b0;
    end else begin
        port_valid <= score_tvalid & score_tready;
    end
    port_data <= score_tdata;
    port_last <= score_tlast;
    port_dest <= score_tdest;
    port_user <= score_tuser[0];
end

wire is_beat = port_valid & ~port_user;
wire is_command = port_valid & port_user;

// stream state
reg [2:0]  state [0:3];
reg [1:0]  queue_count [0:3];
reg [1:0]  queue_code [0:3];
reg [15:0] frame_count [0:3];
reg [3:0]  end_pending;

// frame counters
reg        in_frame;
reg        frame_drop;
reg [1:0]  stream;
reg        single;
reg [5:0]  index;
reg [2:0]  hyp;

wire [2:0] stream_state = state[port_dest];
wire       accept_first = is_beat & ~in_frame;
// A stream whose queue head or pending end acts in this cycle takes no frame.
wire       stream_free = (queue_count[port_dest] == 2'd0) & ~end_pending[port_dest];
wire       start_ok = accept_first & (stream_state == READY) & stream_free & ~port_last;
wire       start_short = accept_first & (stream_state == READY) & stream_free & port_last;
wire       last_hyp = single ? (hyp == 3'd0) : (hyp == LAST_HYP);
wire       final_beat = (index == 6'd63) & last_hyp;
wire       frame_beat = is_beat & in_frame;
wire       frame_good = frame_beat & ~frame_drop & final_beat & port_last;
wire       frame_short = frame_beat & ~frame_drop & ~final_beat & port_last;
wire       frame_long = frame_beat & ~frame_drop & final_beat & ~port_last;

// context of the frame in the lanes
reg [159:0] context_scores;
reg [7:0]   context_link_valid;
reg [23:0]  context_link_parent;
reg [79:0]  context_link_label;
reg [7:0]   context_mask;

wire [159:0] table_stream_scores = table_scores[160*port_dest +: 160];
wire [7:0]   table_stream_mask = table_mask[8*port_dest +: 8];
wire [7:0]   table_stream_links = table_link_valid[8*port_dest +: 8];
wire [23:0]  table_stream_parents = table_link_parent[24*port_dest +: 24];
wire [79:0]  table_stream_labels = table_link_label[80*port_dest +: 80];

// frame sequencing
always @(posedge clk) begin
    if (!rst_n) begin
        in_frame <= 1'b0;
        frame_drop <= 1'b0;
    end else if (accept_first) begin
        in_frame <= ~port_last;
        frame_drop <= ~start_ok;
        stream <= port_dest;
        single <= table_first[port_dest];
        index <= 6'd0;
        hyp <= 3'd0;
    end else if (frame_beat) begin
        in_frame <= ~port_last;
        frame_drop <= frame_drop | frame_long;
        index <= index + 6'd1;
        if (index == 6'd63)
            hyp <= hyp + 3'd1;
    end
end

always @(posedge clk) begin
    if (accept_first) begin
        context_scores <= table_stream_scores;
        context_link_valid <= table_stream_links;
        context_link_parent <= table_stream_parents;
        context_link_label <= table_stream_labels;
        context_mask <= table_stream_mask;
    end
end

// duplicate match per link
reg [7:0] link_match;
always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
        link_match[i] = context_link_valid[i] & (context_link_parent[3*i +: 3] == hyp) & (context_link_label[10*i+4 +: 6] == index);
    end
end

// duplicate per lane
// Decode the lane with constant indices. A write at a computed part-select
// position is lowered by read_slang into a shift that Verilator reads as zero.
reg [15:0] lane_dup;
reg [47:0] lane_dup_hyp;
always @(*) begin
    lane_dup = 16'd0;
    lane_dup_hyp = 48'd0;
    for (i = 0; i < 8; i = i + 1) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (link_match[i] && context_link_label[10*i +: 4] == lane[3:0]) begin
                lane_dup[lane] = 1'b1;
                lane_dup_hyp[3*lane +: 3] = i[2:0];
            end
        end
    end
end

// Blanks log-added into a duplicate. After a hash collision two links can
// share one (A, l), and the lane decode adds (A, l) to the higher-index B
// only, so the blank of every lower-index B with the same (A, l) stands alone.
reg [7:0] blank_linked;
always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
        blank_linked[i] = table_stream_links[i];
        for (j = i + 1; j < 8; j = j + 1) begin
            if (table_stream_links[j] && table_stream_parents[3*j +: 3] == table_stream_parents[3*i +: 3]
                && table_stream_labels[10*j +: 10] == table_stream_labels[10*i +: 10])
                blank_linked[i] = 1'b0;
        end
    end
end

// D1 stage
wire send = start_ok | (frame_beat & ~frame_drop & ~frame_long);
reg  [19:0] blank_score [0:7];
reg  [19:0] label_score [0:1];

always @(posedge clk) begin
    if (!rst_n) begin
        beat_valid <= 1'b0;
        beat_last <= 1'b0;
    end else begin
        beat_valid <= send;
        beat_last <= frame_good;
    end
    beat_first <= accept_first;
    beat_index <= accept_first ? 6'd0 : index;
    beat_hyp <= accept_first ? 3'd0 : hyp;
    logprob <= port_data;
    for (i = 0; i < 16; i = i + 1) begin
        if (accept_first)
            insert[i] <= (i < BEAM) && (table_first[port_dest] ? (i == 0) : 1'b1) && !blank_linked[i % 8] && !table_stream_mask[i % 8];
        else
            insert[i] <= ~context_mask[hyp];
    end
    dup <= accept_first ? 16'd0 : lane_dup;
    dup_hyp <= accept_first ? 48'd0 : lane_dup_hyp;
    for (i = 0; i < 8; i = i + 1) begin
        if (accept_first)
            blank_score[i] <= table_stream_scores[20*i +: 20];
        else
            blank_score[i] <= context_scores[20*hyp +: 20];
    end
    for (i = 0; i < 2; i = i + 1) begin
        label_score[i] <= context_scores[20*hyp +: 20];
    end
end

genvar g;
generate
    for (g = 0; g < 16; g = g + 1) begin : g_parent
        if (g < 8) begin : g_own
            assign parent_score[20*g +: 20] = blank_score[g];
        end else begin : g_shared
            assign parent_score[20*g +: 20] = label_score[(g - 8) / 4];
        end
    end
endgenerate

// frame to the merge
always @(posedge clk) begin
    if (!rst_n) begin
        frame_valid <= 1'b0;
    end else begin
        frame_valid <= frame_good;
    end
    frame_stream <= stream;
    frame_first <= single;
    frame_index <= frame_count[stream];
end

// command queues and stream states
wire       command_known = (port_data[7:0] == 8'h01) | (port_data[7:0] == 8'h02);
wire       command_full = queue_count[port_dest] == 2'd2;
wire       command_take = is_command & command_known & ~command_full;
wire       length_error = frame_short | frame_long | start_short;

// queue heads, one start or flush per cycle, lowest stream first
// A stream in init waits while its initial return is taken, as it waits in
// busy, since that return's late completion would otherwise move the stream
// on from the state that the command has made.
reg  [3:0] wants_flush;
reg  [3:0] wants_start;
reg  [3:0] drop_end;
reg  [3:0] grant;

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        wants_flush[i] = ((state[i] == INIT) & ~init_return_busy[i] | (state[i] == READY)) & (end_pending[i] | (queue_count[i] != 2'd0));
        wants_start[i] = (state[i] == IDLE) & (queue_count[i] != 2'd0) & queue_code[i][0];
        drop_end[i] = (state[i] == IDLE) & (queue_count[i] != 2'd0) & ~queue_code[i][0];
    end
    grant = 4'd0;
    for (i = 3; i >= 0; i = i - 1) begin
        if (wants_flush[i] | wants_start[i])
            grant = 4'd1 << i;
    end
end

// An end pops when it acts, a start when the stream leaves idle.
wire [3:0] pop = (grant & wants_start & ~wants_flush) | drop_end
               | (grant & wants_flush & ~end_pending & {~queue_code[3][0], ~queue_code[2][0], ~queue_code[1][0], ~queue_code[0][0]});

always @(posedge clk) begin
    if (!rst_n) begin
        start_valid <= 1'b0;
        flush_valid <= 1'b0;
        error_valid <= 1'b0;
    end else begin
        start_valid <= |(grant & wants_start & ~wants_flush);
        flush_valid <= |(grant & wants_flush);
        error_valid <= (is_command & ~command_take) | (accept_first & ~start_ok & ~start_short) | length_error;
    end
end

always @(posedge clk) begin
    start_stream <= {grant[3] | grant[2], grant[3] | grant[1]};
    flush_stream <= {grant[3] | grant[2], grant[3] | grant[1]};
    if (is_command) begin
        error_stream <= port_dest;
        error_code <= command_known ? 4'd5 : 4'd6;
    end else if (length_error && !start_short) begin
        error_stream <= stream;
        error_code <= 4'd2;
    end else begin
        error_stream <= port_dest;
        error_code <= start_short ? 4'd2 : 4'd1;
    end
end

// The later assignments win: a queue head acts after the frame and return events of its cycle.
always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
        if (!rst_n) begin
            state[i] <= IDLE;
            queue_count[i] <= 2'd0;
            frame_count[i] <= 16'd0;
            end_pending[i] <= 1'b0;
        end else begin
            // frame events
            if (start_ok && port_dest == i[1:0])
                state[i] <= BUSY;
            if ((frame_short || frame_long) && stream == i[1:0])
                state[i] <= READY;
            if (frame_good && stream == i[1:0])
                frame_count[i] <= frame_count[i] + 16'd1;

            // return events
            if (return_done_valid && return_done_stream == i[1:0])
                state[i] <= READY;
            if (return_error_valid && return_error_stream == i[1:0] && return_error_code == 4'd4 && state[i] == BUSY)
                state[i] <= READY;
            if (flush_done_valid && flush_done_stream == i[1:0])
                state[i] <= IDLE;

            // pending end
            if (grant[i] && wants_flush[i])
                end_pending[i] <= 1'b0;
            else if (return_bad_valid && return_bad_stream == i[1:0] && state[i] != IDLE)
                end_pending[i] <= 1'b1;
            else if (state[i] == IDLE)
                end_pending[i] <= 1'b0;

            // queue head
            if (grant[i] && wants_flush[i]) begin
                state[i] <= FLUSH;
            end else if (grant[i]) begin
                state[i] <= INIT;
                frame_count[i] <= 16'd0;
            end

            // queue contents
            case ({command_take && port_dest == i[1:0], pop[i]})
                2'b01: queue_count[i] <= queue_count[i] - 2'd1;
                2'b10: queue_count[i] <= queue_count[i] + 2'd1;
                default: queue_count[i] <= queue_count[i];
            endcase
        end
    end
end

always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
        if (pop[i])
            queue_code[i][0] <= queue_code[i][1];
        if (command_take && port_dest == i[1:0]) begin
            if (queue_count[i] == 2'd0 || (queue_count[i] == 2'd1 && pop[i]))
                queue_code[i][0] <= port_data[0];
            else
                queue_code[i][1] <= port_data[0];
        end
    end
end

genvar s;
generate
    for (s = 0; s < 4; s = s + 1) begin : g_flags
        assign stream_init[s] = state[s] == INIT;
        assign command_queued[s] = (queue_count[s] != 2'd0) | (command_take & (port_dest == s));
    end
endgenerate

endmodule
