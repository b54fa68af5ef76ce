// Unit testbench of state_return
`timescale 1ns/1ps

module state_return_tb;

`include "bsd_params.vh"

  localparam int RETURN_BEATS = 8 * BEAM;
  localparam real PERIOD = 1.25;
  localparam real DRIVE = 0.1;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         state_in_tvalid = 0;
  wire          state_in_tready;
  logic [255:0] state_in_tdata = 0;
  logic         state_in_tlast = 0;
  logic [1:0]   state_in_tdest = 0;
  logic [3:0]   stream_init = 0;
  logic [3:0]   command_queued = 0;
  logic         start_valid = 0;
  logic [1:0]   start_stream = 0;
  logic         gather_done_valid = 0;
  logic [1:0]   gather_done_stream = 0;
  wire  [3:0]   page;
  wire          bank_write_valid;
  wire  [1:0]   bank_write_stream;
  wire  [5:0]   bank_write_address;
  wire  [255:0] bank_write_data;
  wire          return_done_valid;
  wire  [1:0]   return_done_stream;
  wire          return_bad_valid;
  wire  [1:0]   return_bad_stream;
  wire          return_error_valid;
  wire  [1:0]   return_error_stream;
  wire  [3:0]   return_error_code;
  wire  [3:0]   init_return_busy;

  // the handshake flop's own reset
  wire          port_rst_n = rst_n;

  state_return dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  int failures = 0;
  int cycle = 0;
  int taken = 0;
  int gap_max = 0;
  int writes = 0;
  int events = 0;
  logic [3:0]   page_model = 0;
  logic [258:0] beats [$];
  logic [263:0] write_expected [$];
  logic [1:0]   done_expected [$];
  logic [5:0]   error_expected [$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  function automatic logic [255:0] word_of(input int stream, input int tag, input int beat);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = {8'hA5, 2'(stream), 8'(tag), 7'(beat), 4'(k), 3'(stream + k)};
    return value;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // NPU side: the beat shown is always the head of the queue
  always @(posedge clk) begin
    bit pending;
    if (!rst_n) begin
      state_in_tvalid <= #(DRIVE) 0;
    end else begin
      pending = state_in_tvalid && !state_in_tready;
      if (state_in_tvalid && state_in_tready) begin
        taken++;
        void'(beats.pop_front());
      end
      if (pending) begin
        state_in_tvalid <= #(DRIVE) 1;
      end else if (beats.size() != 0 && (gap_max == 0 || ($urandom % (gap_max + 1)) == 0)) begin
        state_in_tvalid <= #(DRIVE) 1;
        {state_in_tlast, state_in_tdest, state_in_tdata} <= #(DRIVE) beats[0];
      end else begin
        state_in_tvalid <= #(DRIVE) 0;
      end
    end
  end

  // writes and events
  always @(posedge clk) begin
    if (rst_n) begin
      if (bank_write_valid) begin
        writes++;
        if (write_expected.size() == 0)
          fail($sformatf("unexpected write %0d/%0d", bank_write_stream, bank_write_address));
        else begin
          if ({bank_write_stream, bank_write_address, bank_write_data} !== write_expected[0])
            fail($sformatf("write %0d/%0d %h, expected %0d/%0d %h", bank_write_stream, bank_write_address, bank_write_data[31:0],
                           write_expected[0][263:262], write_expected[0][261:256], write_expected[0][31:0]));
          void'(write_expected.pop_front());
        end
        if (page[bank_write_stream] !== page_model[bank_write_stream])
          fail("write after the page flip");
      end
      if (return_done_valid) begin
        events++;
        if (done_expected.size() == 0)
          fail($sformatf("unexpected return_done of stream %0d", return_done_stream));
        else begin
          if (return_done_stream !== done_expected[0])
            fail("return_done stream");
          void'(done_expected.pop_front());
        end
        if (page[return_done_stream] === page_model[return_done_stream])
          fail("page not flipped at return_done");
        page_model[return_done_stream] = ~page_model[return_done_stream];
      end
      if (return_bad_valid !== return_error_valid || (return_bad_valid && return_bad_stream !== return_error_stream))
        fail("return_bad and return_error differ");
      if (return_error_valid) begin
        events++;
        if (error_expected.size() == 0)
          fail($sformatf("unexpected error %0d of stream %0d", return_error_code, return_error_stream));
        else begin
          if ({return_error_stream, return_error_code} !== error_expected[0])
            fail($sformatf("error %0d of stream %0d, expected %0d of %0d", return_error_code, return_error_stream,
                           error_expected[0][3:0], error_expected[0][5:4]));
          void'(error_expected.pop_front());
        end
      end
      if (page !== page_model)
        fail("page changed without return_done");
    end
  end

  // handshake must fall with the reset itself
  always @(negedge rst_n) begin
    #0.01;
    if (state_in_tready)
      fail("state_in_tready high after reset assertion");
  end

  always @(posedge clk) begin
    if (!rst_n && state_in_tready)
      fail("state_in_tready high in reset");
  end

  // a return of length beats, the expected writes and event
  task automatic send(input int stream, input int tag, input int length, input int last_at, input int expect_kind);
    int expected_length;
    for (int b = 0; b < length; b++)
      beats.push_back({b == last_at, 2'(stream), word_of(stream, tag, b)});
    // 0 good, 3 bad, 4 wrong length; the length it was taken as
    expected_length = (expect_kind == 0 || expect_kind == 4) ? tag[15:8] : 0;
    if (expect_kind == 0 || expect_kind == 4)
      for (int b = 0; b < length && b < expected_length && b <= last_at; b++)
        write_expected.push_back({2'(stream), 6'(b), word_of(stream, tag, b)});
    if (expect_kind == 0)
      done_expected.push_back(2'(stream));
    else
      error_expected.push_back({2'(stream), 4'(expect_kind)});
  endtask

  task automatic pulse_start(input int stream);
    start_valid <= 1;
    start_stream <= 2'(stream);
    stream_init[stream] <= 1;
    @(posedge clk);
    #(DRIVE);
    start_valid <= 0;
  endtask

  task automatic pulse_gather(input int stream);
    gather_done_valid <= 1;
    gather_done_stream <= 2'(stream);
    @(posedge clk);
    #(DRIVE);
    gather_done_valid <= 0;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (beats.size() != 0 || state_in_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("return not drained");
        return;
      end
    end
    repeat (4) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic check_empty(input string where);
    if (write_expected.size() != 0 || done_expected.size() != 0 || error_expected.size() != 0)
      fail($sformatf("%s: %0d writes, %0d done and %0d errors missing", where, write_expected.size(),
                     done_expected.size(), error_expected.size()));
    write_expected.delete();
    done_expected.delete();
    error_expected.delete();
  endtask

  // tags carry the expected length in bits 15:8
  function automatic int tag_of(input int length, input int serial);
    return (length << 8) | (serial & 255);
  endfunction

  initial begin
    int first_cycle;
    int span;
    int taken_before;

    // a falling edge at power-up clears the asynchronous flip-flops
    #(PERIOD / 10.0);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD / 3.0);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);

    // initial returns, then full returns in gather order at full rate
    for (int s = 0; s < 4; s++)
      pulse_start(s);
    for (int s = 0; s < 4; s++)
      send(s, tag_of(8, s), 8, 7, 0);
    drain(200);
    stream_init = 0;
    check_empty("initial returns");

    for (int s = 0; s < 4; s++)
      pulse_gather(3 - s);
    first_cycle = cycle;
    for (int s = 0; s < 4; s++)
      send(3 - s, tag_of(RETURN_BEATS, 10 + s), RETURN_BEATS, RETURN_BEATS - 1, 0);
    drain(400);
    span = cycle - first_cycle;
    $display("four %0d-beat returns in %0d cycles", RETURN_BEATS, span);
    if (span > 4 * RETURN_BEATS + 12)
      fail("returns not taken at one beat a cycle");
    check_empty("gather-order returns");

    // a second initial return after the first one was taken is bad
    pulse_start(2);
    send(2, tag_of(8, 20), 8, 7, 0);
    send(2, tag_of(8, 21), 8, 7, 3);
    drain(200);
    stream_init = 0;
    check_empty("repeated initial return");

    // wrong stream while another gather is at the head, no command: bad
    pulse_gather(1);
    pulse_gather(0);
    send(0, tag_of(RETURN_BEATS, 30), RETURN_BEATS, RETURN_BEATS - 1, 3);
    send(1, tag_of(RETURN_BEATS, 31), RETURN_BEATS, RETURN_BEATS - 1, 0);
    send(0, tag_of(RETURN_BEATS, 32), RETURN_BEATS, RETURN_BEATS - 1, 0);
    drain(600);
    check_empty("out-of-order return");

    // held while a command is queued, then taken with its start
    command_queued[3] = 1;
    taken_before = taken;
    send(3, tag_of(8, 40), 8, 7, 0);
    repeat (30) @(posedge clk);
    if (state_in_tready)
      fail("state_in_tready high while a return is held");
    if (taken - taken_before > 2)
      fail("more than two beats of a held return taken");
    #(DRIVE);
    command_queued[3] = 0;
    pulse_start(3);
    drain(200);
    stream_init = 0;
    check_empty("held initial return");

    // held, then the command leaves without a start: bad
    command_queued[1] = 1;
    send(1, tag_of(RETURN_BEATS, 50), RETURN_BEATS, RETURN_BEATS - 1, 3);
    repeat (20) @(posedge clk);
    #(DRIVE);
    command_queued[1] = 0;
    drain(200);
    check_empty("held return dropped");

    // short, long and initial returns of the wrong length
    pulse_gather(2);
    send(2, tag_of(RETURN_BEATS, 60), 40, 39, 4);
    pulse_gather(2);
    send(2, tag_of(RETURN_BEATS, 61), 70, 69, 4);
    pulse_start(1);
    send(1, tag_of(8, 62), 5, 4, 4);
    pulse_gather(0);
    send(0, tag_of(RETURN_BEATS, 63), RETURN_BEATS, RETURN_BEATS - 1, 0);
    drain(600);
    stream_init = 0;
    check_empty("wrong lengths");

    // one-beat return with nothing expected, then random gaps
    send(3, tag_of(0, 70), 1, 0, 3);
    drain(100);
    gap_max = 2;
    pulse_gather(3);
    pulse_gather(1);
    send(3, tag_of(RETURN_BEATS, 71), RETURN_BEATS, RETURN_BEATS - 1, 0);
    send(1, tag_of(RETURN_BEATS, 72), RETURN_BEATS, RETURN_BEATS - 1, 0);
    drain(1000);
    gap_max = 0;
    check_empty("gaps");

    // reset in the middle of a return
    pulse_gather(2);
    send(2, tag_of(RETURN_BEATS, 80), RETURN_BEATS, RETURN_BEATS - 1, 0);
    repeat (30) @(posedge clk);
    #(PERIOD * 0.45);
    rst_n = 0;
    beats.delete();
    write_expected.delete();
    done_expected.delete();
    error_expected.delete();
    page_model = 0;
    repeat (3) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);
    send(2, tag_of(RETURN_BEATS, 81), RETURN_BEATS, RETURN_BEATS - 1, 3);
    drain(200);
    pulse_gather(2);
    send(2, tag_of(RETURN_BEATS, 82), RETURN_BEATS, RETURN_BEATS - 1, 0);
    drain(200);
    check_empty("after reset");

    $display("beats %0d, writes %0d, events %0d", taken, writes, events);
    if (failures == 0)
      $display("UNIT PASS state_return");
    else
      $display("UNIT FAIL state_return %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    fail("watchdog");
    $display("UNIT FAIL state_return watchdog");
    $finish;
  end

endmodule
