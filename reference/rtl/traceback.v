// Back-pointer rings and the fixed-lag traceback of every stream.
// The merge writes one back-pointer word per frame into its stream's ring. A
// single engine walks the best path back from hypothesis 0 of a stream's last
// frame, one frame a cycle, keeps the entries of the oldest 32 unsent frames
// and then sends their label words. It runs when a stream has 128 frames
// unsent, and at the end of an utterance until every frame has gone out. A
// merge that would overwrite an unsent frame drops the oldest 32 instead.
module traceback (
    input  wire         clk,
    input  wire         rst_n,

    // back-pointer words from the merge
    input  wire         bp_valid,
    input  wire [1:0]   bp_stream,
    input  wire [15:0]  bp_frame,
    input  wire [127:0] bp_word,

    // stream events
    input  wire         start_valid,
    input  wire [1:0]   start_stream,
    input  wire         flush_valid,
    input  wire [1:0]   flush_stream,
    output reg          flush_done_valid,
    output reg  [1:0]   flush_done_stream,

    // errors
    input  wire         error_valid,
    input  wire [1:0]   error_stream,
    input  wire [3:0]   error_code,
    input  wire         return_error_valid,
    input  wire [1:0]   return_error_stream,
    input  wire [3:0]   return_error_code,

    // transcript words
    output reg          word_valid,
    input  wire         word_ready,
    output reg  [31:0]  word
);

localparam [2:0] IDLE = 3'd0;
localparam [2:0] OVERRUN = 3'd1;
localparam [2:0] WALK = 3'd2;
localparam [2:0] SEND = 3'd3;
localparam [2:0] FINISH = 3'd4;

integer s;
integer n;
integer t;

// per stream
reg [15:0] next_frame [0:3];
reg [15:0] sent [0:3];
reg [15:0] drop_first [0:3];
reg [3:0]  drop_pending;
reg [3:0]  flushing;

reg [3:0]  has_chunk;
reg [3:0]  has_work;

always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
        has_chunk[s] = ((next_frame[s] - sent[s]) >= 16'd128) | (flushing[s] & (next_frame[s] != sent[s]));
        has_work[s] = drop_pending[s] | has_chunk[s] | flushing[s];
    end
end

// engine
reg  [2:0]  state;
reg  [1:0]  pointer;
reg  [1:0]  engine_stream;
reg  [15:0] walk_frame;
reg         walk_issuing;
reg  [15:0] chunk_first;
reg  [4:0]  chunk_end;
reg  [2:0]  path_index;
reg  [4:0]  send_position;
reg  [31:0] buffer_blank;
reg  [9:0]  buffer_label [0:31];

wire        output_free = ~word_valid | word_ready;

// error queue, lossy
reg  [5:0]  error_queue [0:3];
reg  [1:0]  error_head;
reg  [1:0]  error_tail;
reg  [2:0]  error_count;

wire        error_pop = output_free & (error_count != 3'd0);

// engine word
wire [1:0]  pointer_stream = pointer;
wire [15:0] pointer_unsent = next_frame[pointer_stream] - sent[pointer_stream];
wire        pointer_merging = bp_valid & (bp_stream == pointer_stream);
wire [7:0]  engine_drop = drop_first[engine_stream][7:0];
wire        engine_label = ~buffer_blank[send_position];
reg         engine_valid;
reg  [31:0] engine_word;

always @(*) begin
    engine_valid = 1'b0;
    engine_word = 32'd0;
    case (state)
        OVERRUN: begin
            engine_valid = 1'b1;
            engine_word = {2'b11, engine_stream, engine_drop, 12'd0, 8'd32};
        end
        SEND: begin
            engine_valid = engine_label;
            engine_word = {2'b00, engine_stream, chunk_first[7:5], send_position, 10'd0, buffer_label[send_position]};
        end
        FINISH: begin
            engine_valid = 1'b1;
            engine_word = {2'b01, engine_stream, 28'd0};
        end
        default: ;
    endcase
end

wire engine_take = output_free & (error_count == 3'd0) & engine_valid;

// ring access
reg         write_valid;
reg  [1:0]  write_stream;
reg  [7:0]  write_address;
reg  [127:0] write_data;
reg         read_valid;
reg  [7:0]  read_address;
reg  [6:0]  read_tag;
reg         fetch_valid;
reg  [6:0]  fetch_tag;
reg         data_valid;
reg  [6:0]  data_tag;
reg  [111:0] data_word;

// A read waits while the merge writes the same ring, because the macro has
// a single port and the merge cannot be held.
wire        read_blocked = bp_valid & (bp_stream == engine_stream);
wire        read_issue = (state == WALK) & walk_issuing & ~read_blocked;
wire [15:0] walk_offset = walk_frame - chunk_first;
wire        walk_final = walk_frame == chunk_first;

wire [13:0] path_entry = data_word[14 * path_index +: 14];
wire        data_in_chunk = data_tag[6];
wire        data_final = data_tag[5];
wire [4:0]  data_offset = data_tag[4:0];
wire        walk_done = (state == WALK) & data_valid & data_final;
reg         walk_abort;

always @(posedge clk) begin
    write_stream <= bp_stream;
    write_address <= bp_frame[7:0];
    write_data <= bp_word;
    read_address <= walk_frame[7:0];
    read_tag <= {walk_offset[15:5] == 11'd0, walk_final, walk_offset[4:0]};
    fetch_tag <= read_tag;
    data_tag <= fetch_tag;
end

always @(posedge clk) begin
    if (!rst_n) begin
        write_valid <= 1'b0;
        read_valid <= 1'b0;
        fetch_valid <= 1'b0;
        data_valid <= 1'b0;
    end else begin
        write_valid <= bp_valid;
        read_valid <= read_issue & ~walk_abort;
        fetch_valid <= read_valid & ~walk_abort;
        data_valid <= fetch_valid & ~walk_abort;
    end
end

// back-pointer rings, one macro per stream
wire [127:0] ring_data [0:3];

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : g_ring
        wire write_hit = write_valid & (write_stream == g);
        wire read_hit = read_valid & (engine_stream == g);

        sram_256x128 u_ring (
            .rd_out  (ring_data[g]),
            .addr_in (write_hit ? write_address : read_address),
            .we_in   (write_hit),
            .wd_in   (write_data),
            .clk     (clk),
            .ce_in   (write_hit | read_hit)
        );
    end
endgenerate

always @(posedge clk) begin
    if (fetch_valid)
        data_word <= ring_data[engine_stream][111:0];
end

// per-stream bookkeeping
reg [15:0] sent_next [0:3];
reg [15:0] first_next [0:3];
reg [3:0]  pending_next;
reg [15:0] bp_unsent;

always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
        sent_next[n] = sent[n];
        first_next[n] = drop_first[n];
        pending_next[n] = drop_pending[n];

        if (walk_done && engine_stream == n[1:0])
            sent_next[n] = chunk_first + {11'd0, chunk_end} + 16'd1;

        if (state == OVERRUN && engine_take && engine_stream == n[1:0]) begin
            first_next[n] = drop_first[n] + 16'd32;
            pending_next[n] = first_next[n] != sent_next[n];
        end

        bp_unsent = bp_frame - sent_next[n];
        if (bp_valid && bp_stream == n[1:0] && bp_unsent >= 16'd256) begin
            if (!pending_next[n])
                first_next[n] = sent_next[n];
            pending_next[n] = 1'b1;
            sent_next[n] = sent_next[n] + 16'd32;
        end
    end
end

// Overrun of the stream being walked: the chunk it walks is the one dropped.
always @(*) begin
    walk_abort = 1'b0;
    if (state == WALK && !walk_done && bp_valid && bp_stream == engine_stream && sent_next[bp_stream] != sent[bp_stream])
        walk_abort = 1'b1;
end

always @(posedge clk) begin
    if (!rst_n) begin
        for (t = 0; t < 4; t = t + 1) begin
            next_frame[t] <= 16'd0;
            sent[t] <= 16'd0;
            drop_first[t] <= 16'd0;
        end
        drop_pending <= 4'd0;
        flushing <= 4'd0;
    end else begin
        for (t = 0; t < 4; t = t + 1) begin
            if (start_valid && start_stream == t[1:0]) begin
                next_frame[t] <= 16'd0;
                sent[t] <= 16'd0;
                drop_pending[t] <= 1'b0;
                flushing[t] <= 1'b0;
            end else begin
                if (bp_valid && bp_stream == t[1:0])
                    next_frame[t] <= bp_frame + 16'd1;
                sent[t] <= sent_next[t];
                drop_first[t] <= first_next[t];
                drop_pending[t] <= pending_next[t];
                if (flush_valid && flush_stream == t[1:0])
                    flushing[t] <= 1'b1;
                else if (state == FINISH && engine_take && engine_stream == t[1:0])
                    flushing[t] <= 1'b0;
            end
        end
    end
end

// engine sequence
always @(posedge clk) begin
    if (!rst_n) begin
        state <= IDLE;
        pointer <= 2'd0;
        walk_issuing <= 1'b0;
    end else begin
        case (state)
            // A job is not started in the cycle of a merge of its stream, because
            // that merge may drop the chunk the job would walk.
            IDLE: begin
                if (!pointer_merging)
                    pointer <= pointer + 2'd1;
                engine_stream <= pointer_stream;
                if (has_work[pointer_stream] && !pointer_merging) begin
                    if (drop_pending[pointer_stream]) begin
                        state <= OVERRUN;
                    end else if (has_chunk[pointer_stream]) begin
                        state <= WALK;
                        walk_issuing <= 1'b1;
                    end else begin
                        state <= FINISH;
                    end
                end
                walk_frame <= next_frame[pointer_stream] - 16'd1;
                chunk_first <= sent[pointer_stream];
                chunk_end <= (pointer_unsent[15:5] != 11'd0) ? 5'd31 : pointer_unsent[4:0] - 5'd1;
                path_index <= 3'd0;
                send_position <= 5'd0;
            end
            OVERRUN: begin
                if (engine_take)
                    state <= IDLE;
            end
            WALK: begin
                if (read_issue) begin
                    walk_frame <= walk_frame - 16'd1;
                    if (walk_final)
                        walk_issuing <= 1'b0;
                end
                if (data_valid) begin
                    path_index <= path_entry[13:11];
                    if (data_in_chunk) begin
                        buffer_blank[data_offset] <= path_entry[10];
                        buffer_label[data_offset] <= path_entry[9:0];
                    end
                end
                if (walk_abort) begin
                    state <= IDLE;
                    walk_issuing <= 1'b0;
                end else if (walk_done) begin
                    state <= SEND;
                end
            end
            SEND: begin
                if (engine_take || !engine_label) begin
                    send_position <= send_position + 5'd1;
                    if (send_position == chunk_end)
                        state <= IDLE;
                end
            end
            FINISH: begin
                if (engine_take)
                    state <= IDLE;
            end
            default: state <= IDLE;
        endcase
    end
end

// error queue
wire [2:0] error_kept = error_count - {2'd0, error_pop};
wire       error_push_first = error_valid & (error_kept != 3'd4);
wire [2:0] error_kept_first = error_kept + {2'd0, error_push_first};
wire       error_push_second = return_error_valid & (error_kept_first != 3'd4);
wire [1:0] error_second_slot = error_tail + {1'b0, error_push_first};

always @(posedge clk) begin
    if (error_push_first)
        error_queue[error_tail] <= {error_stream, error_code};
    if (error_push_second)
        error_queue[error_second_slot] <= {return_error_stream, return_error_code};
end

always @(posedge clk) begin
    if (!rst_n) begin
        error_head <= 2'd0;
        error_tail <= 2'd0;
        error_count <= 3'd0;
    end else begin
        if (error_pop)
            error_head <= error_head + 2'd1;
        error_tail <= error_second_slot + {1'b0, error_push_second};
        error_count <= error_kept_first + {2'd0, error_push_second};
    end
end

// transcript word register
reg word_end;
wire [5:0] error_entry = error_queue[error_head];

always @(posedge clk) begin
    if (!rst_n) begin
        word_valid <= 1'b0;
        flush_done_valid <= 1'b0;
    end else begin
        if (output_free)
            word_valid <= error_pop | engine_take;
        flush_done_valid <= word_valid & word_ready & word_end;
    end
    if (error_pop) begin
        word <= {2'b10, error_entry[5:4], 24'd0, error_entry[3:0]};
        word_end <= 1'b0;
    end else if (engine_take) begin
        word <= engine_word;
        word_end <= state == FINISH;
    end
    flush_done_stream <= word[29:28];
end

endmodule
