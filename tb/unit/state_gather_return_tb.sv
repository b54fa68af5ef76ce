// Unit testbench of state_gather and state_return together
// An NPU model answers every gather with a return whose words are tagged with
// stream, return count, hypothesis and beat, so each gathered word shows which
// bank and page it came from. Streams interleave, state_out sees backpressure
// and state_in gaps.
`timescale 1ns/1ps

module state_gather_return_tb;

`include "bsd_params.vh"

  localparam int RETURN_BEATS = 8 * BEAM;
  localparam real PERIOD = 1.25;
  localparam real DRIVE = 0.1;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         winner_valid = 0;
  logic [1:0]   winner_stream = 0;
  logic [2:0]   winner_index = 0;
  logic [2:0]   winner_parent = 0;
  logic         winner_blank = 0;
  logic [9:0]   winner_label = 0;
  logic         winner_last = 0;
  wire  [3:0]   page;
  wire          bank_write_valid;
  wire  [1:0]   bank_write_stream;
  wire  [5:0]   bank_write_address;
  wire  [255:0] bank_write_data;
  wire          state_out_tvalid;
  logic         state_out_tready = 1;
  wire  [255:0] state_out_tdata;
  wire          state_out_tlast;
  wire  [1:0]   state_out_tdest;
  wire  [13:0]  state_out_tuser;
  wire          gather_done_valid;
  wire  [1:0]   gather_done_stream;
  logic         state_in_tvalid = 0;
  wire          state_in_tready;
  logic [255:0] state_in_tdata = 0;
  logic         state_in_tlast = 0;
  logic [1:0]   state_in_tdest = 0;
  logic [3:0]   stream_init = 0;
  logic [3:0]   command_queued = 0;
  logic         start_valid = 0;
  logic [1:0]   start_stream = 0;
  wire          return_done_valid;
  wire  [1:0]   return_done_stream;
  wire          return_bad_valid;
  wire  [1:0]   return_bad_stream;
  wire          return_error_valid;
  wire  [1:0]   return_error_stream;
  wire  [3:0]   return_error_code;

  state_gather u_gather (
    .clk(clk), .rst_n(rst_n), .port_rst_n(rst_n),
    .winner_valid(winner_valid), .winner_stream(winner_stream), .winner_index(winner_index),
    .winner_parent(winner_parent), .winner_blank(winner_blank), .winner_label(winner_label),
    .winner_last(winner_last), .page(page),
    .bank_write_valid(bank_write_valid), .bank_write_stream(bank_write_stream),
    .bank_write_address(bank_write_address), .bank_write_data(bank_write_data),
    .state_out_tvalid(state_out_tvalid), .state_out_tready(state_out_tready),
    .state_out_tdata(state_out_tdata), .state_out_tlast(state_out_tlast),
    .state_out_tdest(state_out_tdest), .state_out_tuser(state_out_tuser),
    .gather_done_valid(gather_done_valid), .gather_done_stream(gather_done_stream)
  );

  state_return u_return (
    .clk(clk), .rst_n(rst_n), .port_rst_n(rst_n),
    .state_in_tvalid(state_in_tvalid), .state_in_tready(state_in_tready),
    .state_in_tdata(state_in_tdata), .state_in_tlast(state_in_tlast), .state_in_tdest(state_in_tdest),
    .stream_init(stream_init), .command_queued(command_queued),
    .start_valid(start_valid), .start_stream(start_stream),
    .gather_done_valid(gather_done_valid), .gather_done_stream(gather_done_stream),
    .page(page), .bank_write_valid(bank_write_valid), .bank_write_stream(bank_write_stream),
    .bank_write_address(bank_write_address), .bank_write_data(bank_write_data),
    .return_done_valid(return_done_valid), .return_done_stream(return_done_stream),
    .return_bad_valid(return_bad_valid), .return_bad_stream(return_bad_stream),
    .return_error_valid(return_error_valid), .return_error_stream(return_error_stream),
    .return_error_code(return_error_code), .init_return_busy()
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int failures = 0;
  int cycle = 0;
  int gather_beats = 0;
  int gathers = 0;
  int returns = 0;
  int ready_mode = 1;
  int return_count [4];
  bit stream_ready [4];
  logic [255:0] beats_data [$];
  logic [2:0]   beats_control [$];
  logic [255:0] expected_data [$];
  logic [16:0]  expected_side [$];
  int           gather_beat = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  function automatic logic [255:0] state_word(input int stream, input int count, input int index, input int beat);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = {8'h5A, 2'(stream), 10'(count), 5'(index), 4'(beat), 3'(k)};
    return value;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    case (ready_mode)
      0: state_out_tready <= #(DRIVE) 1;
      default: state_out_tready <= #(DRIVE) (($urandom % 3) != 0);
    endcase
  end

  // gathered words, and the NPU's return for each finished gather
  always @(posedge clk) begin
    if (rst_n && state_out_tvalid && state_out_tready) begin
      gather_beats++;
      if (expected_data.size() == 0) begin
        fail("unexpected gather beat");
      end else begin
        if (state_out_tdata !== expected_data[0] || {state_out_tdest, state_out_tlast, state_out_tuser} !== expected_side[0])
          fail($sformatf("gather beat: got %h %b, expected %h %b", state_out_tdata[31:0],
                         {state_out_tdest, state_out_tlast, state_out_tuser}, expected_data[0][31:0], expected_side[0]));
        void'(expected_data.pop_front());
        void'(expected_side.pop_front());
      end
      if (state_out_tlast) begin
        int s;
        s = int'(state_out_tdest);
        gathers++;
        for (int k = 0; k < RETURN_BEATS; k++) begin
          beats_data.push_back(state_word(s, return_count[s], k / 8, k % 8));
          beats_control.push_back({k == RETURN_BEATS - 1, 2'(s)});
        end
        return_count[s]++;
      end
    end
  end

  // NPU return driver with gaps
  always @(posedge clk) begin
    bit pending;
    if (!rst_n) begin
      state_in_tvalid <= #(DRIVE) 0;
    end else begin
      pending = state_in_tvalid && !state_in_tready;
      if (state_in_tvalid && state_in_tready) begin
        void'(beats_data.pop_front());
        void'(beats_control.pop_front());
      end
      if (pending) begin
        state_in_tvalid <= #(DRIVE) 1;
      end else if (beats_data.size() != 0 && ($urandom % 5) != 0) begin
        state_in_tvalid <= #(DRIVE) 1;
        state_in_tdata <= #(DRIVE) beats_data[0];
        {state_in_tlast, state_in_tdest} <= #(DRIVE) beats_control[0];
      end else begin
        state_in_tvalid <= #(DRIVE) 0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (return_bad_valid || return_error_valid)
        fail($sformatf("bad return of stream %0d, error %0d", return_bad_stream, return_error_code));
      if (return_done_valid) begin
        returns++;
        stream_ready[return_done_stream] = 1;
        stream_init[return_done_stream] <= 0;
      end
    end
  end

  // a start: the initial return carries return count 0 for hypothesis 0
  task automatic start(input int stream);
    start_valid <= 1;
    start_stream <= 2'(stream);
    stream_init[stream] <= 1;
    return_count[stream] = 0;
    stream_ready[stream] = 0;
    @(posedge clk);
    #(DRIVE);
    start_valid <= 0;
    for (int k = 0; k < 8; k++) begin
      beats_data.push_back(state_word(stream, 0, 0, k));
      beats_control.push_back({k == 7, 2'(stream)});
    end
    return_count[stream] = 1;
  endtask

  // a merge of a ready stream; parents index the last return's words
  task automatic merge(input int stream, input bit single);
    int count;
    stream_ready[stream] = 0;
    count = return_count[stream] - 1;
    for (int j = 0; j < BEAM; j++) begin
      logic [2:0] parent;
      logic blank;
      logic [9:0] label;
      parent = single ? 3'd0 : 3'($urandom % BEAM);
      blank = ($urandom % 2) != 0;
      label = blank ? 10'd0 : 10'($urandom);
      for (int b = 0; b < 8; b++) begin
        expected_data.push_back(state_word(stream, count, int'(parent), b));
        expected_side.push_back({2'(stream), j == BEAM - 1 && b == 7, 3'(j), blank, label});
      end
      winner_valid <= 1;
      winner_stream <= 2'(stream);
      winner_index <= 3'(j);
      winner_parent <= parent;
      winner_blank <= blank;
      winner_label <= label;
      winner_last <= j == BEAM - 1;
      @(posedge clk);
      #(DRIVE);
      winner_valid <= 0;
      @(posedge clk);
      #(DRIVE);
    end
  endtask

  task automatic run(input int merges);
    int done;
    int waited;
    bit first [4];
    for (int s = 0; s < 4; s++)
      first[s] = 1;
    done = 0;
    waited = 0;
    while (done < merges) begin
      int s;
      s = $urandom % 4;
      if (stream_ready[s]) begin
        merge(s, first[s]);
        first[s] = 0;
        done++;
      end else begin
        @(posedge clk);
        #(DRIVE);
      end
      waited++;
      if (waited > 100000) begin
        fail("streams never ready");
        return;
      end
    end
  endtask

  task automatic settle();
    int waited = 0;
    while (expected_data.size() != 0 || beats_data.size() != 0 || state_in_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("traffic never settled");
        return;
      end
    end
    repeat (10) @(posedge clk);
    #(DRIVE);
  endtask

  initial begin
    // a falling edge at power-up clears the asynchronous flip-flops
    #(PERIOD / 10.0);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD / 3.0);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);

    for (int s = 0; s < 4; s++)
      start(s);
    run(60);
    settle();

    // reset in the middle, then every stream starts again
    fork
      run(6);
      begin
        repeat (150) @(posedge clk);
        #(PERIOD * 0.45);
        rst_n = 0;
      end
    join_any
    disable fork;
    winner_valid <= 0;
    expected_data.delete();
    expected_side.delete();
    beats_data.delete();
    beats_control.delete();
    stream_init = 0;
    repeat (3) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);
    if (page !== 4'd0)
      fail("page not cleared by reset");
    for (int s = 0; s < 4; s++)
      start(s);
    ready_mode = 0;
    run(20);
    settle();

    $display("gather beats %0d, gathers %0d, returns %0d", gather_beats, gathers, returns);
    if (failures == 0)
      $display("UNIT PASS state_gather_return");
    else
      $display("UNIT FAIL state_gather_return %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    fail("watchdog");
    $display("UNIT FAIL state_gather_return watchdog");
    $finish;
  end

endmodule
