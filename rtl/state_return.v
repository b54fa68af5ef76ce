// Returned states into the next bank of their stream.
// Beats enter through a port register and a skid entry, so state_in_tready
// comes from a flip-flop and every decision is made on registered beats. The
// first beat of a return decides its fate: taken for a stream in init or for
// the stream at the head of the gather order, held while its stream has a
// command queued, and dropped as a bad return otherwise. A good return flips
// the stream's page a cycle after its last write.
module state_return (
    input  wire         clk,
    input  wire         rst_n,
    // port reset, for state_in_tready only
    input  wire         port_rst_n,

    // state_in port
    input  wire         state_in_tvalid,
    output reg          state_in_tready,
    input  wire [255:0] state_in_tdata,
    input  wire         state_in_tlast,
    input  wire [1:0]   state_in_tdest,

    // stream states
    input  wire [3:0]   stream_init,
    input  wire [3:0]   command_queued,
    input  wire         start_valid,
    input  wire [1:0]   start_stream,
    input  wire         gather_done_valid,
    input  wire [1:0]   gather_done_stream,

    // banks
    output reg  [3:0]   page,
    output reg          bank_write_valid,
    output reg  [1:0]   bank_write_stream,
    output reg  [5:0]   bank_write_address,
    output reg  [255:0] bank_write_data,

    // results
    output reg          return_done_valid,
    output reg  [1:0]   return_done_stream,
    output reg          return_bad_valid,
    output reg  [1:0]   return_bad_stream,
    output reg          return_error_valid,
    output reg  [1:0]   return_error_stream,
    output reg  [3:0]   return_error_code,
    output wire [3:0]   init_return_busy
);

// shared sizing, not every value is used here
/* verilator lint_off UNUSEDPARAM */
`include "bsd_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer RETURN_LAST = 8 * BEAM - 1;
localparam [3:0] ERROR_RETURN = 4'd3;
localparam [3:0] ERROR_LENGTH = 4'd4;

// port register and skid entry
reg         port_valid;
reg [255:0] port_data;
reg         port_last;
reg [1:0]   port_dest;
reg         skid_valid;
reg [255:0] skid_data;
reg         skid_last;
reg [1:0]   skid_dest;

reg  input_ready;
wire port_take;
wire take = state_in_tvalid & input_ready;
wire port_free = ~port_valid | port_take;

always @(posedge clk) begin
    if (port_free) begin
        if (skid_valid) begin
            port_data <= skid_data;
            port_last <= skid_last;
            port_dest <= skid_dest;
        end else begin
            port_data <= state_in_tdata;
            port_last <= state_in_tlast;
            port_dest <= state_in_tdest;
        end
    end
    // An empty skid entry samples every beat, so the port's valid does not
    // reach the 256 enables.
    if (!skid_valid) begin
        skid_data <= state_in_tdata;
        skid_last <= state_in_tlast;
        skid_dest <= state_in_tdest;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        port_valid <= 1'b0;
        skid_valid <= 1'b0;
    end else if (port_free) begin
        port_valid <= skid_valid | take;
        skid_valid <= 1'b0;
    end else begin
        skid_valid <= skid_valid | take;
    end
end

// state_in_tready and input_ready are one flop built twice, unscanned and
// cleared by the port reset so that ready falls with the reset itself. keep
// stops the synthesis merging them. Ready rises a cycle after score_tready,
// so that a start and its initial return sent at once after a reset reach
// the ingest and the return in that order.
reg input_enable;

(* keep *)
always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
        input_enable <= 1'b0;
    else
        input_enable <= rst_n;
end

wire input_ready_next = input_enable & (port_free | ~(skid_valid | take));

(* keep *)
always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
        state_in_tready <= 1'b0;
    else
        state_in_tready <= input_ready_next;
end

(* keep *)
always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
        input_ready <= 1'b0;
    else
        input_ready <= input_ready_next;
end

// gather order
reg [1:0] order [0:3];
reg [1:0] order_head;
reg [1:0] order_tail;
reg [2:0] order_count;

wire [1:0] order_stream = order[order_head];

// The initial return is taken once per start, because stream_init stays
// high for a cycle after return_done. A start in this very cycle counts.
reg [3:0] init_open;

// return in progress
reg       active;
reg       dropping;
reg       initial_return;
reg [1:0] stream;
reg [5:0] count;

wire [1:0] first_stream = port_dest;
wire       first = port_valid & ~active;
wire       first_opened = init_open[first_stream] | (start_valid & (start_stream == first_stream));
wire       first_init = stream_init[first_stream] & first_opened;
wire       first_head = (order_count != 3'd0) & (order_stream == first_stream);
wire       first_hold = ~first_init & ~first_head & command_queued[first_stream];
wire       first_accept = first & (first_init | first_head);
wire       first_bad = first & ~first_init & ~first_head & ~command_queued[first_stream];

assign port_take = port_valid & ~(first & first_hold);

wire       body = port_valid & active;
wire       body_write = body & ~dropping;
wire [5:0] word_count = first ? 6'd0 : count;
wire       word_last = (first ? first_init : initial_return) ? (word_count == 6'd7) : (word_count == RETURN_LAST[5:0]);
wire       writing = first_accept | body_write;
wire       good_end = writing & port_last & word_last;
wire       short_end = writing & port_last & ~word_last;
wire       long_end = writing & ~port_last & word_last;

always @(posedge clk) begin
    if (!rst_n) begin
        active <= 1'b0;
        dropping <= 1'b0;
        order_head <= 2'd0;
        order_tail <= 2'd0;
        order_count <= 3'd0;
        init_open <= 4'd0;
    end else begin
        if (first_accept || first_bad) begin
            active <= ~port_last;
            dropping <= first_bad;
            stream <= first_stream;
            initial_return <= first_init;
            count <= 6'd1;
        end else if (body) begin
            active <= ~port_last;
            dropping <= dropping | long_end;
            count <= count + 6'd1;
        end

        if (start_valid)
            init_open[start_stream] <= 1'b1;
        if (first_accept && first_init)
            init_open[first_stream] <= 1'b0;

        if (gather_done_valid)
            order_tail <= order_tail + 2'd1;
        if (first_accept && !first_init)
            order_head <= order_head + 2'd1;
        order_count <= order_count + {2'd0, gather_done_valid} - {2'd0, first_accept & ~first_init};
    end
end

always @(posedge clk) begin
    if (gather_done_valid)
        order[order_tail] <= gather_done_stream;
end

// initial returns taken and not yet complete, for the ingest's command queues
reg  [3:0] init_taken;
wire [3:0] init_accept = {4{first_accept & first_init}} & (4'd1 << first_stream);

always @(posedge clk) begin
    if (!rst_n) begin
        init_taken <= 4'd0;
    end else begin
        init_taken <= init_taken | init_accept;
        if (return_done_valid)
            init_taken[return_done_stream] <= 1'b0;
        if (return_bad_valid)
            init_taken[return_bad_stream] <= 1'b0;
    end
end

assign init_return_busy = init_taken | init_accept;

// bank writes
always @(posedge clk) begin
    if (!rst_n)
        bank_write_valid <= 1'b0;
    else
        bank_write_valid <= writing;
    bank_write_stream <= first ? first_stream : stream;
    bank_write_address <= word_count;
    bank_write_data <= port_data;
end

// The page flips a cycle after the last write, so that the write still goes
// to the bank that was the next one when it was issued.
reg       finish_valid;
reg [1:0] finish_stream;

always @(posedge clk) begin
    if (!rst_n) begin
        finish_valid <= 1'b0;
        page <= 4'd0;
        return_done_valid <= 1'b0;
        return_bad_valid <= 1'b0;
        return_error_valid <= 1'b0;
    end else begin
        finish_valid <= good_end;
        if (finish_valid)
            page[finish_stream] <= ~page[finish_stream];
        return_done_valid <= finish_valid;
        return_bad_valid <= first_bad | short_end | long_end;
        return_error_valid <= first_bad | short_end | long_end;
    end
    finish_stream <= first ? first_stream : stream;
    return_done_stream <= finish_stream;
    return_bad_stream <= first ? first_stream : stream;
    return_error_stream <= first ? first_stream : stream;
    return_error_code <= first_bad ? ERROR_RETURN : ERROR_LENGTH;
end

endmodule
