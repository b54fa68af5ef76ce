// Merge of one frame: picks the best BEAM candidates out of the sixteen lane
// snapshots and turns them into the stream's next beam. We pop one winner every
// two cycles (group of four lanes, then the four groups), fetch the parent's
// record while the next winner is picked, and build the new records, links and
// pruning mask from them. The records of a stream live in two halves of the
// records macro that swap when the stream's return ends.
module beam_merge (
    clk,
    rst_n,
    frame_valid,
    frame_stream,
    frame_first,
    frame_index,
    snap_valid,
    snap_entry,
    snap_full,
    return_done_valid,
    return_done_stream,
    winner_valid,
    winner_stream,
    winner_index,
    winner_parent,
    winner_blank,
    winner_label,
    winner_last,
    bp_valid,
    bp_stream,
    bp_frame,
    bp_word,
    update_valid,
    update_stream,
    update_scores,
    update_link_valid,
    update_link_parent,
    update_link_label,
    update_mask
);

`include "bsd_params.vh"

input  wire                   clk;
input  wire                   rst_n;

// frame from the ingest
input  wire                   frame_valid;
input  wire [1:0]             frame_stream;
input  wire                   frame_first;
input  wire [15:0]            frame_index;

// lane snapshot
input  wire                   snap_valid;
input  wire [16*BEAM*30-1:0]  snap_entry;
input  wire [16*BEAM-1:0]     snap_full;

// record halves
input  wire                   return_done_valid;
input  wire [1:0]             return_done_stream;

// new hypotheses to the gather
output reg                    winner_valid;
output reg  [1:0]             winner_stream;
output reg  [2:0]             winner_index;
output reg  [2:0]             winner_parent;
output reg                    winner_blank;
output reg  [9:0]             winner_label;
output reg                    winner_last;

// back-pointer word
output reg                    bp_valid;
output reg  [1:0]             bp_stream;
output reg  [15:0]            bp_frame;
output wire [127:0]           bp_word;

// score table
output reg                    update_valid;
output reg  [1:0]             update_stream;
output reg  [159:0]           update_scores;
output reg  [7:0]             update_link_valid;
output reg  [23:0]            update_link_parent;
output reg  [79:0]            update_link_label;
output reg  [7:0]             update_mask;

localparam integer LAST_COUNT = BEAM - 1;
localparam integer WRITE_COUNT = 2 * BEAM - 1;
localparam [2:0] LAST = LAST_COUNT[2:0];
localparam [3:0] WRITE_LAST = WRITE_COUNT[3:0];
localparam [3:0] BEAM_FIELD = BEAM[3:0];

integer i;

// Best of four, lower position first on equal keys
function [3:0] pick;
    input [3:0]  valid;
    input [79:0] keys;
    reg          beats01;
    reg          beats02;
    reg          beats03;
    reg          beats12;
    reg          beats13;
    reg          beats23;
    begin
        beats01 = valid[0] & (~valid[1] | (keys[19:0] >= keys[39:20]));
        beats02 = valid[0] & (~valid[2] | (keys[19:0] >= keys[59:40]));
        beats03 = valid[0] & (~valid[3] | (keys[19:0] >= keys[79:60]));
        beats12 = valid[1] & (~valid[2] | (keys[39:20] >= keys[59:40]));
        beats13 = valid[1] & (~valid[3] | (keys[39:20] >= keys[79:60]));
        beats23 = valid[2] & (~valid[3] | (keys[59:40] >= keys[79:60]));
        pick[0] = beats01 & beats02 & beats03;
        pick[1] = ~beats01 & beats12 & beats13;
        pick[2] = ~beats02 & ~beats12 & beats23;
        pick[3] = ~beats03 & ~beats13 & ~beats23;
    end
endfunction

// One CRC-32 step per label bit, least significant first
function [31:0] hash_step;
    input [31:0] hash;
    input [9:0]  label;
    integer      position;
    reg   [31:0] value;
    begin
        value = hash;
        for (position = 0; position < 10; position = position + 1)
            value = (value >> 1) ^ ((value[0] ^ label[position]) ? 32'hEDB88320 : 32'd0);
        hash_step = value;
    end
endfunction

// frame context
reg [1:0]  pending_stream;
reg        pending_first;
reg [15:0] pending_index;
reg [1:0]  stream;
reg        first;
reg [15:0] frame;
reg [3:0]  half;

always @(posedge clk) begin
    if (frame_valid) begin
        pending_stream <= frame_stream;
        pending_first <= frame_first;
        pending_index <= frame_index;
    end
    if (snap_valid) begin
        stream <= pending_stream;
        first <= pending_first;
        frame <= pending_index;
    end
end

always @(posedge clk) begin
    if (!rst_n)
        half <= 4'd0;
    else if (return_done_valid)
        half[return_done_stream] <= ~half[return_done_stream];
end

wire ancestor_shift = frame[4:0] == 5'd31;
wire prune = ancestor_shift & (frame >= 16'd127);

// pop sequence
reg        popping;
reg        pop_second;
reg [2:0]  pop_count;
reg [3:0]  pointer [0:15];

wire pop = popping & pop_second;
wire pop_end = pop & (pop_count == LAST);

always @(posedge clk) begin
    if (!rst_n) begin
        popping <= 1'b0;
        pop_second <= 1'b0;
        pop_count <= 3'd0;
    end else if (snap_valid) begin
        popping <= 1'b1;
        pop_second <= 1'b1;
        pop_count <= 3'd0;
    end else if (popping) begin
        pop_second <= ~pop_second;
        if (pop)
            pop_count <= pop_count + 3'd1;
        if (pop_end)
            popping <= 1'b0;
    end
end

// lane heads
reg [29:0] head_entry [0:15];
reg [15:0] head_valid;

genvar l;
generate
    for (l = 0; l < 16; l = l + 1) begin : head
        wire [BEAM*30-1:0] lane_entries = snap_entry[BEAM*30*l +: BEAM*30];
        wire [BEAM-1:0]    lane_full = snap_full[BEAM*l +: BEAM];
        wire [2:0]         slot = pointer[l][2:0];

        always @(*) begin
            head_entry[l] = lane_entries[30*slot +: 30];
            head_valid[l] = (pointer[l] < BEAM_FIELD) & lane_full[slot];
        end
    end
endgenerate

// first cycle: best head of each group of four lanes
reg [29:0] group_entry [0:3];
reg [1:0]  group_lane [0:3];
reg [3:0]  group_valid;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : group
        wire [3:0] member_valid = head_valid[4*g +: 4];
        wire [79:0] member_keys = {
            ~head_entry[4*g+3][29], head_entry[4*g+3][28:10],
            ~head_entry[4*g+2][29], head_entry[4*g+2][28:10],
            ~head_entry[4*g+1][29], head_entry[4*g+1][28:10],
            ~head_entry[4*g][29], head_entry[4*g][28:10]
        };
        wire [3:0] best = pick(member_valid, member_keys);

        always @(posedge clk) begin
            group_entry[g] <= ({30{best[0]}} & head_entry[4*g])
                            | ({30{best[1]}} & head_entry[4*g+1])
                            | ({30{best[2]}} & head_entry[4*g+2])
                            | ({30{best[3]}} & head_entry[4*g+3]);
            group_lane[g] <= {best[3] | best[2], best[3] | best[1]};
            group_valid[g] <= |member_valid;
        end
    end
endgenerate

// second cycle: best of the four groups
wire [79:0] group_keys = {
    ~group_entry[3][29], group_entry[3][28:10],
    ~group_entry[2][29], group_entry[2][28:10],
    ~group_entry[1][29], group_entry[1][28:10],
    ~group_entry[0][29], group_entry[0][28:10]
};
wire [3:0]  group_best = pick(group_valid, group_keys);
wire [1:0]  best_group = {group_best[3] | group_best[2], group_best[3] | group_best[1]};
wire [29:0] best_entry = ({30{group_best[0]}} & group_entry[0])
                       | ({30{group_best[1]}} & group_entry[1])
                       | ({30{group_best[2]}} & group_entry[2])
                       | ({30{group_best[3]}} & group_entry[3]);
wire [1:0]  best_member = ({2{group_best[0]}} & group_lane[0])
                        | ({2{group_best[1]}} & group_lane[1])
                        | ({2{group_best[2]}} & group_lane[2])
                        | ({2{group_best[3]}} & group_lane[3]);
wire [3:0]  best_lane = {best_group, best_member};

always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
        if (!rst_n || pop_end)
            pointer[i] <= 4'd0;
        else if (pop && best_lane == i[3:0])
            pointer[i] <= pointer[i] + 4'd1;
    end
end

// winner register
reg [19:0] winner_score;

always @(posedge clk) begin
    if (!rst_n)
        winner_valid <= 1'b0;
    else
        winner_valid <= pop;
end

always @(posedge clk) begin
    if (pop) begin
        winner_stream <= stream;
        winner_index <= pop_count;
        winner_parent <= best_entry[3:1];
        winner_blank <= best_entry[0];
        winner_label <= best_entry[0] ? 10'd0 : {best_entry[9:4], best_lane};
        winner_last <= pop_count == LAST;
        winner_score <= best_entry[29:10];
    end
end

// winners of this merge and their renormalized scores
reg [2:0]  new_parent [0:7];
reg        new_blank [0:7];
reg [9:0]  new_label [0:7];
reg [19:0] new_score [0:7];
reg [19:0] best_score;

wire [19:0] score_base = (winner_index == 3'd0) ? winner_score : best_score;
wire [20:0] score_difference = {winner_score[19], winner_score} - {score_base[19], score_base};
wire [19:0] score_normal = (score_difference[20] == score_difference[19]) ? score_difference[19:0] : 20'h80000;

always @(posedge clk) begin
    if (winner_valid) begin
        if (winner_index == 3'd0)
            best_score <= winner_score;
        new_parent[winner_index] <= winner_parent;
        new_blank[winner_index] <= winner_blank;
        new_label[winner_index] <= winner_label;
        new_score[winner_index] <= score_normal;
    end
end

// back-pointer word
always @(posedge clk) begin
    if (!rst_n)
        bp_valid <= 1'b0;
    else
        bp_valid <= winner_valid & winner_last;
end

always @(posedge clk) begin
    bp_stream <= stream;
    bp_frame <= frame;
end

genvar j;
generate
    for (j = 0; j < 8; j = j + 1) begin : word_field
        if (j < BEAM) begin : used
            assign bp_word[14*j +: 14] = {new_parent[j], new_blank[j], new_label[j]};
        end else begin : unused
            assign bp_word[14*j +: 14] = 14'd0;
        end
    end
endgenerate

assign bp_word[123:112] = 12'd0;
assign bp_word[127:124] = BEAM_FIELD;

// parent record fetch
// Two reads per winner fill the macro port while the winners are picked.
reg        fetch_high;
reg [2:0]  fetch_parent;
reg        fetch_data_low;
reg        fetch_data_high;
reg [2:0]  fetch_index [0:3];
reg        build;
reg [63:0] parent_low;
reg [34:0] parent_high;

always @(posedge clk) begin
    if (!rst_n) begin
        fetch_high <= 1'b0;
        fetch_data_low <= 1'b0;
        fetch_data_high <= 1'b0;
        build <= 1'b0;
    end else begin
        fetch_high <= winner_valid;
        fetch_data_low <= fetch_high;
        fetch_data_high <= fetch_data_low;
        build <= fetch_data_high;
    end
end

always @(posedge clk) begin
    fetch_parent <= winner_parent;
    fetch_index[0] <= winner_index;
    fetch_index[1] <= fetch_index[0];
    fetch_index[2] <= fetch_index[1];
    fetch_index[3] <= fetch_index[2];
end

wire [63:0] record_data;

always @(posedge clk) begin
    if (fetch_data_low)
        parent_low <= first ? 64'hFFFF_FFFF_FFFF_FFFF : record_data;
    if (fetch_data_high)
        parent_high <= first ? 35'd0 : record_data[34:0];
end

// new record
wire [2:0]  build_index = fetch_index[3];
wire [31:0] parent_hash = parent_low[31:0];
wire [31:0] parent_prefix = parent_low[63:32];
wire [15:0] parent_length = parent_high[15:0];
wire [9:0]  parent_last = parent_high[25:16];
wire [8:0]  parent_ancestors = parent_high[34:26];
wire        build_blank = new_blank[build_index];
wire [9:0]  build_label = new_label[build_index];

reg [31:0] record_hash [0:7];
reg [31:0] record_prefix [0:7];
reg [15:0] record_length [0:7];
reg [9:0]  record_last [0:7];
reg [8:0]  record_ancestors [0:7];
reg [2:0]  anchor;
reg [7:0]  mask;
reg        records_done;

always @(posedge clk) begin
    if (build) begin
        record_hash[build_index] <= build_blank ? parent_hash : hash_step(parent_hash, build_label);
        record_prefix[build_index] <= build_blank ? parent_prefix : parent_hash;
        record_length[build_index] <= build_blank ? parent_length : parent_length + 16'd1;
        record_last[build_index] <= build_blank ? parent_last : build_label;
        record_ancestors[build_index] <= ancestor_shift ? {build_index, parent_ancestors[8:3]} : parent_ancestors;
        if (build_index == 3'd0)
            anchor <= parent_ancestors[2:0];
        mask[build_index] <= prune & (build_index != 3'd0) & (parent_ancestors[2:0] != anchor);
    end
end

always @(posedge clk) begin
    if (!rst_n)
        records_done <= 1'b0;
    else
        records_done <= build & (build_index == LAST);
end

// record write-back into the next half
reg        writing;
reg [3:0]  write_count;

always @(posedge clk) begin
    if (!rst_n) begin
        writing <= 1'b0;
        write_count <= 4'd0;
    end else if (records_done) begin
        writing <= 1'b1;
        write_count <= 4'd0;
    end else if (writing) begin
        write_count <= write_count + 4'd1;
        if (write_count == WRITE_LAST)
            writing <= 1'b0;
    end
end

wire [2:0] write_index = write_count[3:1];

// macro pins, driven from flops
reg        memory_enable;
reg        memory_write;
reg [6:0]  memory_address;
reg [63:0] memory_data;

always @(posedge clk) begin
    if (!rst_n) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
    end else begin
        memory_enable <= (~first & (winner_valid | fetch_high)) | writing;
        memory_write <= writing;
    end
end

always @(posedge clk) begin
    if (writing) begin
        memory_address <= {stream, ~half[stream], write_index, write_count[0]};
        memory_data <= write_count[0]
            ? {29'd0, record_ancestors[write_index], record_last[write_index], record_length[write_index]}
            : {record_prefix[write_index], record_hash[write_index]};
    end else begin
        memory_address <= {stream, half[stream], fetch_high ? fetch_parent : winner_parent, fetch_high};
    end
end

sram_128x64 records (
    .rd_out  (record_data),
    .addr_in (memory_address),
    .we_in   (memory_write),
    .wd_in   (memory_data),
    .clk     (clk),
    .ce_in   (memory_enable)
);

// links of the next frame, one candidate A per cycle against every B
reg        searching;
reg [2:0]  search_index;
reg [7:0]  link_found;
reg [2:0]  link_parent [0:7];
reg        search_done;

wire [31:0] search_hash = record_hash[search_index];
wire [15:0] search_length = record_length[search_index] + 16'd1;

always @(posedge clk) begin
    if (!rst_n) begin
        searching <= 1'b0;
        search_index <= 3'd0;
        search_done <= 1'b0;
    end else begin
        search_done <= searching & (search_index == LAST);
        if (records_done) begin
            searching <= 1'b1;
            search_index <= 3'd0;
        end else if (searching) begin
            search_index <= search_index + 3'd1;
            if (search_index == LAST)
                searching <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    for (i = 0; i < BEAM; i = i + 1) begin
        if (records_done) begin
            link_found[i] <= 1'b0;
        end else if (searching && !link_found[i] && record_length[i] != 16'd0
                     && record_length[i] == search_length && record_prefix[i] == search_hash) begin
            link_found[i] <= 1'b1;
            link_parent[i] <= search_index;
        end
    end
end

// score table update
// The table loads in the cycle after the search, from registers that hold until the next merge.
always @(posedge clk) begin
    if (!rst_n)
        update_valid <= 1'b0;
    else
        update_valid <= search_done;
end

always @(*) begin
    update_stream = stream;
    update_scores = 160'd0;
    update_link_valid = 8'd0;
    update_link_parent = 24'd0;
    update_link_label = 80'd0;
    update_mask = 8'd0;
    for (i = 0; i < BEAM; i = i + 1) begin
        update_scores[20*i +: 20] = new_score[i];
        update_link_valid[i] = link_found[i] & ~mask[i] & ~mask[link_parent[i]];
        update_link_parent[3*i +: 3] = link_parent[i];
        update_link_label[10*i +: 10] = record_last[i];
        update_mask[i] = mask[i];
    end
end

endmodule
