// Parent states out of the current bank onto state_out.
// The merge hands us its winners one by one. We keep them per stream and send
// one gather at a time in merge order, eight words of the parent's state for
// each new hypothesis. A read passes the macro, the spine register of its
// stream and the stream multiplexer register before the state_out queue, and
// a credit count keeps the reads in flight within the space left behind them.
module state_gather (
    input  wire         clk,
    // resets the control synchronously and state_out_tvalid asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // winners of the merge
    input  wire         winner_valid,
    input  wire [1:0]   winner_stream,
    input  wire [2:0]   winner_index,
    input  wire [2:0]   winner_parent,
    input  wire         winner_blank,
    input  wire [9:0]   winner_label,
    // the index already marks the last winner
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         winner_last,
    /* verilator lint_on UNUSEDSIGNAL */

    // banks
    input  wire [3:0]   page,
    input  wire         bank_write_valid,
    input  wire [1:0]   bank_write_stream,
    input  wire [5:0]   bank_write_address,
    input  wire [255:0] bank_write_data,

    // state_out port
    output reg          state_out_tvalid,
    input  wire         state_out_tready,
    output reg  [255:0] state_out_tdata,
    output reg          state_out_tlast,
    output reg  [1:0]   state_out_tdest,
    output reg  [13:0]  state_out_tuser,

    output reg          gather_done_valid,
    output reg  [1:0]   gather_done_stream
);

// shared sizing, not every value is used here
/* verilator lint_off UNUSEDPARAM */
`include "bsd_params.vh"
/* verilator lint_on UNUSEDPARAM */

// Reads in flight and words held never exceed the five places behind the
// macros (spine, multiplexer, state_out and two skid entries). Five also covers
// the five cycles from issue to transfer, so a steady tready sees no bubble.
localparam [2:0] CREDITS = 3'd5;
localparam integer LAST_HYP = BEAM - 1;

integer i;

// winners per stream
reg [13:0] winner_entry [0:31];
reg [31:0] winner_ready;

wire [4:0] winner_slot = {winner_stream, winner_index};

// merge order
reg [1:0] order [0:3];
reg [1:0] order_head;
reg [1:0] order_tail;
reg [2:0] order_count;

wire order_push = winner_valid & (winner_index == 3'd0);

// issue
reg  [2:0] hyp;
reg  [2:0] beat;
reg  [2:0] credit_count;

// tready reaches the issue and the queue in the same cycle, inside the input budget
wire       transfer = state_out_tvalid & state_out_tready;
wire [1:0] gather_stream = order[order_head];
wire [4:0] gather_slot = {gather_stream, hyp};
wire [13:0] gather_entry = winner_entry[gather_slot];
wire       credit = (credit_count < CREDITS) | transfer;
wire       issue = (order_count != 3'd0) & winner_ready[gather_slot] & credit;
wire       issue_hyp_end = issue & (beat == 3'd7);
wire       issue_end = issue_hyp_end & (hyp == LAST_HYP[2:0]);

always @(posedge clk) begin
    if (winner_valid)
        winner_entry[winner_slot] <= {winner_parent, winner_blank, winner_label};
end

always @(posedge clk) begin
    if (!rst_n) begin
        winner_ready <= 32'd0;
        order_head <= 2'd0;
        order_tail <= 2'd0;
        order_count <= 3'd0;
        hyp <= 3'd0;
        beat <= 3'd0;
        credit_count <= 3'd0;
    end else begin
        if (issue_hyp_end)
            winner_ready[gather_slot] <= 1'b0;
        if (winner_valid)
            winner_ready[winner_slot] <= 1'b1;

        if (order_push)
            order_tail <= order_tail + 2'd1;
        if (issue_end)
            order_head <= order_head + 2'd1;
        order_count <= order_count + {2'd0, order_push} - {2'd0, issue_end};

        if (issue) begin
            beat <= beat + 3'd1;
            if (issue_hyp_end)
                hyp <= issue_end ? 3'd0 : hyp + 3'd1;
        end

        credit_count <= credit_count + {2'd0, issue} - {2'd0, transfer};
    end
end

always @(posedge clk) begin
    if (order_push)
        order[order_tail] <= winner_stream;
end

// address stage
reg        address_valid;
reg [1:0]  address_stream;
reg        address_bank;
reg [5:0]  address_word;
reg [14:0] address_side;

always @(posedge clk) begin
    if (!rst_n)
        address_valid <= 1'b0;
    else
        address_valid <= issue;
    address_stream <= gather_stream;
    address_bank <= page[gather_stream];
    address_word <= {gather_entry[13:11], beat};
    address_side <= {issue_end, hyp, gather_entry[10:0]};
end

// predictor state banks, macro 2s+b
wire [255:0] bank_data [0:7];

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_bank
        localparam integer STREAM = g / 2;
        localparam integer BANK = g % 2;

        wire write_hit = bank_write_valid & (bank_write_stream == STREAM[1:0]) & (page[STREAM] != BANK[0]);
        wire read_hit = address_valid & (address_stream == STREAM[1:0]) & (address_bank == BANK[0]);

        sram_64x256 u_bank (
            .rd_out  (bank_data[g]),
            .addr_in (write_hit ? bank_write_address : address_word),
            .we_in   (write_hit),
            .wd_in   (bank_write_data),
            .clk     (clk),
            .ce_in   (write_hit | read_hit)
        );
    end
endgenerate

// macro output stage
reg        read_valid;
reg [1:0]  read_stream;
reg        read_bank;
reg [14:0] read_side;

always @(posedge clk) begin
    if (!rst_n)
        read_valid <= 1'b0;
    else
        read_valid <= address_valid;
    read_stream <= address_stream;
    read_bank <= address_bank;
    read_side <= address_side;
end

// state_out queue: output register and two skid entries
reg [1:0]   skid_count;
reg [255:0] skid_data [0:1];
reg [16:0]  skid_side [0:1];

wire output_free = ~state_out_tvalid | transfer;
wire queue_accept = ({1'b0, skid_count} + {2'd0, state_out_tvalid} < 3'd3) | transfer;

// multiplexer stage
reg         mux_valid;
reg [255:0] mux_data;
reg [16:0]  mux_side;

wire mux_move = mux_valid & queue_accept;
wire mux_free = ~mux_valid | mux_move;

// spine stage, one register per stream
reg [255:0] spine_data [0:3];
reg         spine_valid;
reg [1:0]   spine_stream;
reg [14:0]  spine_side;

wire spine_move = spine_valid & mux_free;

always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
        if (read_valid && read_stream == i[1:0])
            spine_data[i] <= read_bank ? bank_data[2 * i + 1] : bank_data[2 * i];
    end
    if (read_valid) begin
        spine_stream <= read_stream;
        spine_side <= read_side;
    end
    if (spine_move) begin
        mux_data <= spine_data[spine_stream];
        mux_side <= {spine_stream, spine_side};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        spine_valid <= 1'b0;
        mux_valid <= 1'b0;
    end else begin
        spine_valid <= read_valid | (spine_valid & ~spine_move);
        mux_valid <= spine_move | (mux_valid & ~mux_move);
    end
end

// output register and skid entries
wire output_from_skid = output_free & (skid_count != 2'd0);
wire output_from_mux = output_free & (skid_count == 2'd0) & mux_valid;
wire skid_push = mux_move & ~output_from_mux;

always @(posedge clk) begin
    if (output_from_skid) begin
        state_out_tdata <= skid_data[0];
        {state_out_tdest, state_out_tlast, state_out_tuser} <= skid_side[0];
    end else if (output_from_mux) begin
        state_out_tdata <= mux_data;
        {state_out_tdest, state_out_tlast, state_out_tuser} <= mux_side;
    end

    if (output_from_skid) begin
        skid_data[0] <= skid_data[1];
        skid_side[0] <= skid_side[1];
    end
    if (skid_push) begin
        if (skid_count == (output_from_skid ? 2'd1 : 2'd0)) begin
            skid_data[0] <= mux_data;
            skid_side[0] <= mux_side;
        end else begin
            skid_data[1] <= mux_data;
            skid_side[1] <= mux_side;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n)
        skid_count <= 2'd0;
    else
        skid_count <= skid_count + {1'b0, skid_push} - {1'b0, output_from_skid};
end

// Unscanned with asynchronous reset, so that valid falls with the reset itself.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        state_out_tvalid <= 1'b0;
    else if (output_free)
        state_out_tvalid <= (skid_count != 2'd0) | mux_valid;
end

// gather done
always @(posedge clk) begin
    if (!rst_n)
        gather_done_valid <= 1'b0;
    else
        gather_done_valid <= transfer & state_out_tlast;
    gather_done_stream <= state_out_tdest;
end

endmodule
