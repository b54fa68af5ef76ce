// Transducer beam search decoder for four seat-zone streams.
module beam_search_decoder (
    // clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         audio_clk,
    input  wire         audio_rst_n,

    // scores from the NPU
    input  wire         score_tvalid,
    output wire         score_tready,
    input  wire [255:0] score_tdata,
    input  wire         score_tlast,
    input  wire [1:0]   score_tdest,
    input  wire [0:0]   score_tuser,

    // parent states to the NPU
    output wire         state_out_tvalid,
    input  wire         state_out_tready,
    output wire [255:0] state_out_tdata,
    output wire         state_out_tlast,
    output wire [1:0]   state_out_tdest,
    output wire [13:0]  state_out_tuser,

    // updated states from the NPU
    input  wire         state_in_tvalid,
    output wire         state_in_tready,
    input  wire [255:0] state_in_tdata,
    input  wire         state_in_tlast,
    input  wire [1:0]   state_in_tdest,

    // partial transcript to the DSP
    output wire         transcript_valid,
    input  wire         transcript_ready,
    output wire [31:0]  transcript_data,

    // scan
    // Scan chains are stitched by the physical flow, which drives scan_out.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

`include "bsd_params.vh"

assign scan_out = 16'd0;

// resets
// The synchronized core reset also clears the transcript FIFO's audio copy
// asynchronously.
/* verilator lint_off SYNCASYNCNET */
wire core_rst_n;
/* verilator lint_on SYNCASYNCNET */
wire audio_core_rst_n;

reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
);

reset_sync audio_reset (
    .clk       (audio_clk),
    .rst_n_in  (audio_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (audio_core_rst_n)
);

// score_tready comes straight from its own flop, reset by rst_n itself so that
// it falls with the reset. It rises a cycle after the core leaves reset, since
// a flop on the synchronizer's first stage would make that stage feed more
// than its second, which sign-off's crossing check refuses. The return has a
// flop of the same inputs, and keep stops the synthesis merging the two.
reg score_ready;

(* keep *)
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        score_ready <= 1'b0;
    else
        score_ready <= core_rst_n;
end

assign score_tready = score_ready;

// ingest
wire [3:0]   table_first;
wire [639:0] table_scores;
wire [31:0]  table_link_valid;
wire [95:0]  table_link_parent;
wire [319:0] table_link_label;
wire [31:0]  table_mask;

wire         ingest_valid;
wire         ingest_first;
wire         ingest_last;
wire [5:0]   ingest_index;
wire [2:0]   ingest_hyp;
wire [255:0] ingest_logprob;
wire [319:0] ingest_parent_score;
wire [15:0]  ingest_insert;
wire [15:0]  ingest_dup;
wire [47:0]  ingest_dup_hyp;

wire         frame_valid;
wire [1:0]   frame_stream;
wire         frame_first;
wire [15:0]  frame_index;

wire         start_valid;
wire [1:0]   start_stream;
wire         flush_valid;
wire [1:0]   flush_stream;
wire         flush_done_valid;
wire [1:0]   flush_done_stream;
wire         return_done_valid;
wire [1:0]   return_done_stream;
wire         return_bad_valid;
wire [1:0]   return_bad_stream;
wire         return_error_valid;
wire [1:0]   return_error_stream;
wire [3:0]   return_error_code;
wire [3:0]   stream_init;
wire [3:0]   command_queued;
wire [3:0]   init_return_busy;
wire         error_valid;
wire [1:0]   error_stream;
wire [3:0]   error_code;

score_ingest ingest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .score_tvalid       (score_tvalid),
    .score_tready       (score_ready),
    .score_tdata        (score_tdata),
    .score_tlast        (score_tlast),
    .score_tdest        (score_tdest),
    .score_tuser        (score_tuser),
    .table_first        (table_first),
    .table_scores       (table_scores),
    .table_link_valid   (table_link_valid),
    .table_link_parent  (table_link_parent),
    .table_link_label   (table_link_label),
    .table_mask         (table_mask),
    .beat_valid         (ingest_valid),
    .beat_first         (ingest_first),
    .beat_last          (ingest_last),
    .beat_index         (ingest_index),
    .beat_hyp           (ingest_hyp),
    .logprob            (ingest_logprob),
    .parent_score       (ingest_parent_score),
    .insert             (ingest_insert),
    .dup                (ingest_dup),
    .dup_hyp            (ingest_dup_hyp),
    .frame_valid        (frame_valid),
    .frame_stream       (frame_stream),
    .frame_first        (frame_first),
    .frame_index        (frame_index),
    .start_valid        (start_valid),
    .start_stream       (start_stream),
    .flush_valid        (flush_valid),
    .flush_stream       (flush_stream),
    .flush_done_valid   (flush_done_valid),
    .flush_done_stream  (flush_done_stream),
    .return_done_valid  (return_done_valid),
    .return_done_stream (return_done_stream),
    .return_bad_valid   (return_bad_valid),
    .return_bad_stream  (return_bad_stream),
    .return_error_valid (return_error_valid),
    .return_error_stream(return_error_stream),
    .return_error_code  (return_error_code),
    .init_return_busy   (init_return_busy),
    .stream_init        (stream_init),
    .command_queued     (command_queued),
    .error_valid        (error_valid),
    .error_stream       (error_stream),
    .error_code         (error_code)
);

// score table
wire         update_valid;
wire [1:0]   update_stream;
wire [159:0] update_scores;
wire [7:0]   update_link_valid;
wire [23:0]  update_link_parent;
wire [79:0]  update_link_label;
wire [7:0]   update_mask;

score_table score_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_mode),
    .start_valid        (start_valid),
    .start_stream       (start_stream),
    .update_valid       (update_valid),
    .update_stream      (update_stream),
    .update_scores      (update_scores),
    .update_link_valid  (update_link_valid),
    .update_link_parent (update_link_parent),
    .update_link_label  (update_link_label),
    .update_mask        (update_mask),
    .table_first        (table_first),
    .table_scores       (table_scores),
    .table_link_valid   (table_link_valid),
    .table_link_parent  (table_link_parent),
    .table_link_label   (table_link_label),
    .table_mask         (table_mask)
);

// A2 register, the wire stage from the ingest out to the sixteen lanes
reg         lane_valid;
reg         lane_first;
reg         lane_last;
reg [5:0]   lane_index;
reg [2:0]   lane_hyp;
reg [255:0] lane_logprob;
reg [319:0] lane_parent_score;
reg [15:0]  lane_insert;
reg [15:0]  lane_dup;
reg [47:0]  lane_dup_hyp;

always @(posedge clk) begin
    if (!core_rst_n)
        lane_valid <= 1'b0;
    else
        lane_valid <= ingest_valid;
end

always @(posedge clk) begin
    lane_first <= ingest_first;
    lane_last <= ingest_last;
    lane_index <= ingest_index;
    lane_hyp <= ingest_hyp;
    lane_logprob <= ingest_logprob;
    lane_parent_score <= ingest_parent_score;
    lane_insert <= ingest_insert;
    lane_dup <= ingest_dup;
    lane_dup_hyp <= ingest_dup_hyp;
end

// lanes
wire                  snap_valid;
wire [16*BEAM*30-1:0] snap_entry;
wire [16*BEAM-1:0]    snap_full;

lane_array lanes (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_mode),
    .beat_valid   (lane_valid),
    .beat_first   (lane_first),
    .beat_last    (lane_last),
    .beat_index   (lane_index),
    .beat_hyp     (lane_hyp),
    .logprob      (lane_logprob),
    .parent_score (lane_parent_score),
    .insert       (lane_insert),
    .dup          (lane_dup),
    .dup_hyp      (lane_dup_hyp),
    .snap_valid   (snap_valid),
    .snap_entry   (snap_entry),
    .snap_full    (snap_full)
);

// merge
wire         merge_winner_valid;
wire [1:0]   merge_winner_stream;
wire [2:0]   merge_winner_index;
wire [2:0]   merge_winner_parent;
wire         merge_winner_blank;
wire [9:0]   merge_winner_label;
wire         merge_winner_last;
wire         merge_bp_valid;
wire [1:0]   merge_bp_stream;
wire [15:0]  merge_bp_frame;
wire [127:0] merge_bp_word;

beam_merge merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .frame_valid        (frame_valid),
    .frame_stream       (frame_stream),
    .frame_first        (frame_first),
    .frame_index        (frame_index),
    .snap_valid         (snap_valid),
    .snap_entry         (snap_entry),
    .snap_full          (snap_full),
    .return_done_valid  (return_done_valid),
    .return_done_stream (return_done_stream),
    .winner_valid       (merge_winner_valid),
    .winner_stream      (merge_winner_stream),
    .winner_index       (merge_winner_index),
    .winner_parent      (merge_winner_parent),
    .winner_blank       (merge_winner_blank),
    .winner_label       (merge_winner_label),
    .winner_last        (merge_winner_last),
    .bp_valid           (merge_bp_valid),
    .bp_stream          (merge_bp_stream),
    .bp_frame           (merge_bp_frame),
    .bp_word            (merge_bp_word),
    .update_valid       (update_valid),
    .update_stream      (update_stream),
    .update_scores      (update_scores),
    .update_link_valid  (update_link_valid),
    .update_link_parent (update_link_parent),
    .update_link_label  (update_link_label),
    .update_mask        (update_mask)
);

// wire stage from the merge to the gather control
reg         winner_valid;
reg [1:0]   winner_stream;
reg [2:0]   winner_index;
reg [2:0]   winner_parent;
reg         winner_blank;
reg [9:0]   winner_label;
reg         winner_last;

always @(posedge clk) begin
    if (!core_rst_n)
        winner_valid <= 1'b0;
    else
        winner_valid <= merge_winner_valid;
end

always @(posedge clk) begin
    winner_stream <= merge_winner_stream;
    winner_index <= merge_winner_index;
    winner_parent <= merge_winner_parent;
    winner_blank <= merge_winner_blank;
    winner_label <= merge_winner_label;
    winner_last <= merge_winner_last;
end

// wire stage from the merge to the back-pointer macros
reg         bp_valid;
reg [1:0]   bp_stream;
reg [15:0]  bp_frame;
reg [127:0] bp_word;

always @(posedge clk) begin
    if (!core_rst_n)
        bp_valid <= 1'b0;
    else
        bp_valid <= merge_bp_valid;
end

always @(posedge clk) begin
    bp_stream <= merge_bp_stream;
    bp_frame <= merge_bp_frame;
    bp_word <= merge_bp_word;
end

// gather and return
wire [3:0]   page;
wire         bank_write_valid;
wire [1:0]   bank_write_stream;
wire [5:0]   bank_write_address;
wire [255:0] bank_write_data;
wire         gather_done_valid;
wire [1:0]   gather_done_stream;

state_gather gather (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
    .winner_valid       (winner_valid),
    .winner_stream      (winner_stream),
    .winner_index       (winner_index),
    .winner_parent      (winner_parent),
    .winner_blank       (winner_blank),
    .winner_label       (winner_label),
    .winner_last        (winner_last),
    .page               (page),
    .bank_write_valid   (bank_write_valid),
    .bank_write_stream  (bank_write_stream),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .state_out_tvalid   (state_out_tvalid),
    .state_out_tready   (state_out_tready),
    .state_out_tdata    (state_out_tdata),
    .state_out_tlast    (state_out_tlast),
    .state_out_tdest    (state_out_tdest),
    .state_out_tuser    (state_out_tuser),
    .gather_done_valid  (gather_done_valid),
    .gather_done_stream (gather_done_stream)
);

state_return return_unit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (rst_n),
    .state_in_tvalid     (state_in_tvalid),
    .state_in_tready     (state_in_tready),
    .state_in_tdata      (state_in_tdata),
    .state_in_tlast      (state_in_tlast),
    .state_in_tdest      (state_in_tdest),
    .stream_init         (stream_init),
    .command_queued      (command_queued),
    .start_valid         (start_valid),
    .start_stream        (start_stream),
    .gather_done_valid   (gather_done_valid),
    .gather_done_stream  (gather_done_stream),
    .page                (page),
    .bank_write_valid    (bank_write_valid),
    .bank_write_stream   (bank_write_stream),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .return_done_valid   (return_done_valid),
    .return_done_stream  (return_done_stream),
    .return_bad_valid    (return_bad_valid),
    .return_bad_stream   (return_bad_stream),
    .return_error_valid  (return_error_valid),
    .return_error_stream (return_error_stream),
    .return_error_code   (return_error_code),
    .init_return_busy    (init_return_busy)
);

// traceback and transcript
wire        word_valid;
wire        word_ready;
wire [31:0] word;

traceback trace (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bp_valid            (bp_valid),
    .bp_stream           (bp_stream),
    .bp_frame            (bp_frame),
    .bp_word             (bp_word),
    .start_valid         (start_valid),
    .start_stream        (start_stream),
    .flush_valid         (flush_valid),
    .flush_stream        (flush_stream),
    .flush_done_valid    (flush_done_valid),
    .flush_done_stream   (flush_done_stream),
    .error_valid         (error_valid),
    .error_stream        (error_stream),
    .error_code          (error_code),
    .return_error_valid  (return_error_valid),
    .return_error_stream (return_error_stream),
    .return_error_code   (return_error_code),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word                (word)
);

transcript_fifo transcript (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .audio_clk        (audio_clk),
    .audio_rst_n      (audio_core_rst_n),
    .scan_mode        (scan_mode),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word             (word),
    .transcript_valid (transcript_valid),
    .transcript_ready (transcript_ready),
    .transcript_data  (transcript_data)
);

endmodule
