// Unit testbench of traceback
// Back-pointers are random with every hypothesis of frame 4k taking the same
// parent, so every path from a later frame agrees on frames more than four
// back, as pruning guarantees in the decoder. Each stream's words are checked
// against the best path from hypothesis 0 of its last frame, with overrun
// words standing for dropped 32-frame chunks.
`timescale 1ns/1ps

module traceback_tb;

`include "bsd_params.vh"

  localparam real PERIOD = 1.25;
  localparam real DRIVE = 0.1;
  localparam int MAX_FRAMES = 2048;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         bp_valid = 0;
  logic [1:0]   bp_stream = 0;
  logic [15:0]  bp_frame = 0;
  logic [127:0] bp_word = 0;
  logic         start_valid = 0;
  logic [1:0]   start_stream = 0;
  logic         flush_valid = 0;
  logic [1:0]   flush_stream = 0;
  wire          flush_done_valid;
  wire  [1:0]   flush_done_stream;
  logic         error_valid = 0;
  logic [1:0]   error_stream = 0;
  logic [3:0]   error_code = 0;
  logic         return_error_valid = 0;
  logic [1:0]   return_error_stream = 0;
  logic [3:0]   return_error_code = 0;
  wire          word_valid;
  logic         word_ready = 1;
  wire  [31:0]  word;

  traceback dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  int failures = 0;
  int cycle = 0;
  int ready_mode = 0;
  int frames [4];
  int flush_done_count [4];
  int label_words = 0;
  int overrun_words = 0;
  int error_words = 0;
  bit end_seen [4];
  bit end_pending_done [4];
  logic [13:0] entries [4][MAX_FRAMES][BEAM];
  logic [31:0] received [4][$];
  logic [5:0]  error_expected [$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // transcript FIFO side
  always @(posedge clk) begin
    case (ready_mode)
      0: word_ready <= #(DRIVE) 1;
      1: word_ready <= #(DRIVE) (($urandom % 4) == 0);
      default: word_ready <= #(DRIVE) 0;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (end_pending_done[s]) begin
          end_pending_done[s] = 0;
          if (!(flush_done_valid && flush_done_stream == 2'(s)))
            fail($sformatf("flush_done of stream %0d not in the cycle after its end word", s));
        end
      end
      if (flush_done_valid) begin
        if (!end_seen[flush_done_stream])
          fail("flush_done without an end word");
        flush_done_count[flush_done_stream]++;
        end_seen[flush_done_stream] = 0;
      end
      if (word_valid && word_ready) begin
        if (word[31:30] == 2'b10) begin
          error_words++;
          if (word[27:4] != 0)
            fail("error word with bits set");
          if (error_expected.size() == 0)
            fail($sformatf("unexpected error word %h", word));
          else begin
            if ({word[29:28], word[3:0]} !== error_expected[0])
              fail($sformatf("error word %h, expected stream %0d code %0d", word, error_expected[0][5:4], error_expected[0][3:0]));
            void'(error_expected.pop_front());
          end
        end else begin
          received[word[29:28]].push_back(word);
          if (word[31:30] == 2'b00)
            label_words++;
          if (word[31:30] == 2'b11)
            overrun_words++;
          if (word[31:30] == 2'b01) begin
            end_seen[word[29:28]] = 1;
            end_pending_done[word[29:28]] = 1;
          end
        end
      end
    end
  end

  // one back-pointer word for the next frame of a stream
  task automatic frame(input int stream);
    int t;
    logic [2:0] common;
    logic [127:0] value;
    t = frames[stream];
    common = 3'($urandom % BEAM);
    value = 0;
    for (int j = 0; j < BEAM; j++) begin
      logic [2:0] parent;
      logic blank;
      logic [9:0] label;
      parent = (t % 4 == 0) ? common : 3'($urandom % BEAM);
      blank = ($urandom % 3) == 0;
      label = blank ? 10'd0 : 10'($urandom);
      if (t < MAX_FRAMES)
        entries[stream][t][j] = {parent, blank, label};
      value[14*j +: 14] = {parent, blank, label};
    end
    value[127:124] = 4'(BEAM);
    bp_valid <= 1;
    bp_stream <= 2'(stream);
    bp_frame <= 16'(t);
    bp_word <= value;
    frames[stream] = t + 1;
    @(posedge clk);
    #(DRIVE);
    bp_valid <= 0;
  endtask

  task automatic start(input int stream);
    start_valid <= 1;
    start_stream <= 2'(stream);
    frames[stream] = 0;
    received[stream].delete();
    @(posedge clk);
    #(DRIVE);
    start_valid <= 0;
  endtask

  task automatic flush(input int stream);
    flush_valid <= 1;
    flush_stream <= 2'(stream);
    @(posedge clk);
    #(DRIVE);
    flush_valid <= 0;
  endtask

  task automatic wait_flush_done(input int stream, input int count);
    int waited = 0;
    while (flush_done_count[stream] < count) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no flush_done for stream %0d", stream));
        return;
      end
    end
    #(DRIVE);
  endtask

  // words of a finished utterance against the path from hypothesis 0 of its last frame
  task automatic check_stream(input int stream, input bit allow_overrun, input string where);
    int path [MAX_FRAMES];
    int index;
    int next;
    int last;
    int k;
    bit ended;
    last = frames[stream] - 1;
    index = 0;
    for (int t = last; t >= 0; t--) begin
      path[t] = index;
      index = int'(entries[stream][t][index][13:11]);
    end
    next = 0;
    ended = 0;
    k = 0;
    foreach (received[stream][n]) begin
      logic [31:0] w;
      w = received[stream][n];
      if (ended) begin
        fail($sformatf("%s: word %h after the end word of stream %0d", where, w, stream));
        return;
      end
      case (w[31:30])
        2'b00: begin
          int f;
          f = next;
          while (f <= last && (f % 256) != int'(w[27:20])) begin
            if (!entries[stream][f][path[f]][10]) begin
              fail($sformatf("%s: stream %0d frame %0d label missing before %h", where, stream, f, w));
              return;
            end
            f++;
          end
          if (f > last || entries[stream][f][path[f]][10] || w[9:0] !== entries[stream][f][path[f]][9:0] || w[19:10] != 0) begin
            fail($sformatf("%s: stream %0d label word %h does not follow frame %0d", where, stream, w, next));
            return;
          end
          next = f + 1;
        end
        2'b11: begin
          int f;
          f = next;
          while (f % 32 != 0 || (f % 256) != int'(w[27:20])) begin
            if (f <= last && !entries[stream][f][path[f]][10]) begin
              fail($sformatf("%s: stream %0d frame %0d label missing before overrun %h", where, stream, f, w));
              return;
            end
            f++;
          end
          if (!allow_overrun)
            fail($sformatf("%s: stream %0d overrun word %h", where, stream, w));
          if (w[7:0] != 8'd32 || w[19:8] != 0)
            fail($sformatf("%s: overrun word %h", where, w));
          next = f + 32;
        end
        2'b01: begin
          if (w[27:0] != 0)
            fail($sformatf("%s: end word %h", where, w));
          for (int f = next; f <= last; f++)
            if (!entries[stream][f][path[f]][10]) begin
              fail($sformatf("%s: stream %0d frame %0d label missing before the end", where, stream, f));
              return;
            end
          ended = 1;
        end
        default: ;
      endcase
    end
    if (!ended)
      fail($sformatf("%s: stream %0d has no end word", where, stream));
  endtask

  // frames of the four streams in random order with gaps
  task automatic traffic(input int count, input int gap_min, input int gap_max, input int stream_mask);
    for (int n = 0; n < count; n++) begin
      int s;
      do
        s = $urandom % 4;
      while (((stream_mask >> s) & 1) == 0);
      frame(s);
      repeat (gap_min + $urandom % (gap_max - gap_min + 1)) @(posedge clk);
      #(DRIVE);
    end
  endtask

  // sent frames never fall more than 160 behind while the transcript flows
  int lag_limit = 0;
  always @(posedge clk) begin
    if (rst_n && lag_limit != 0) begin
      for (int s = 0; s < 4; s++)
        if (int'(dut.next_frame[s]) - int'(dut.sent[s]) > lag_limit)
          fail($sformatf("stream %0d has %0d frames unsent", s, int'(dut.next_frame[s]) - int'(dut.sent[s])));
    end
  end

  task automatic error_pulse(input int stream, input int code, input bit from_return);
    if (from_return) begin
      return_error_valid <= 1;
      return_error_stream <= 2'(stream);
      return_error_code <= 4'(code);
    end else begin
      error_valid <= 1;
      error_stream <= 2'(stream);
      error_code <= 4'(code);
    end
    @(posedge clk);
    #(DRIVE);
    error_valid <= 0;
    return_error_valid <= 0;
  endtask

  task automatic reset_pulse();
    #(PERIOD * 0.45);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);
  endtask

  initial begin
    int done [4];
    // a falling edge at power-up clears the asynchronous flip-flops
    #(PERIOD / 10.0);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD / 3.0);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);

    // utterances of different lengths, transcript flowing, random order
    $display("section: utterances of different lengths, transcript flowing, random order at cycle %0d", cycle);
    lag_limit = 160;
    for (int s = 0; s < 4; s++)
      start(s);
    traffic(1200, 20, 60, 15);
    for (int s = 0; s < 4; s++) begin
      flush(s);
      done[s] = flush_done_count[s] + 1;
    end
    for (int s = 0; s < 4; s++) begin
      wait_flush_done(s, done[s]);
      check_stream(s, 0, "flowing");
    end
    lag_limit = 0;

    // short utterances and a flush with nothing sent, restarted frame numbers
    $display("section: short utterances and a flush with nothing sent, restarted frame numbers at cycle %0d", cycle);
    for (int s = 0; s < 4; s++) begin
      start(s);
      traffic(s * 17, 3, 8, 1 << s);
      flush(s);
      wait_flush_done(s, flush_done_count[s] + 1);
      check_stream(s, 0, "short");
    end

    // transcript slow, back-pointer words fast: overruns
    $display("section: transcript slow, back-pointer words fast: overruns at cycle %0d", cycle);
    ready_mode = 1;
    start(1);
    start(2);
    traffic(700, 0, 3, 6);
    done[1] = flush_done_count[1] + 1;
    done[2] = flush_done_count[2] + 1;
    flush(1);
    flush(2);
    wait_flush_done(1, done[1]);
    wait_flush_done(2, done[2]);
    ready_mode = 0;
    check_stream(1, 1, "overrun");
    check_stream(2, 1, "overrun");
    if (overrun_words == 0)
      fail("no overrun word seen");

    // transcript blocked: overruns with nothing leaving
    $display("section: transcript blocked: overruns with nothing leaving at cycle %0d", cycle);
    ready_mode = 2;
    start(3);
    traffic(600, 10, 20, 8);
    ready_mode = 0;
    flush(3);
    wait_flush_done(3, flush_done_count[3] + 1);
    check_stream(3, 1, "blocked");

    // one merge at a swept delay after the transcript unblocks, so that some
    // job starts in the cycle of an overrun of its own stream
    for (int delay = 0; delay < 64; delay++) begin
      ready_mode = 2;
      start(0);
      traffic(320, 1, 2, 1);
      repeat (10) @(posedge clk);
      ready_mode = 0;
      repeat (delay) @(posedge clk);
      #(DRIVE);
      frame(0);
      repeat (600) @(posedge clk);
      #(DRIVE);
      flush(0);
      wait_flush_done(0, flush_done_count[0] + 1);
      check_stream(0, 1, $sformatf("overrun race %0d", delay));
    end

    // errors: both sources in one cycle, and a full queue loses the rest
    $display("section: errors: both sources in one cycle, and a full queue loses the rest at cycle %0d", cycle);
    error_expected.push_back({2'd0, 4'd1});
    error_expected.push_back({2'd1, 4'd3});
    fork
      error_pulse(0, 1, 0);
      error_pulse(1, 3, 1);
    join
    repeat (10) @(posedge clk);
    #(DRIVE);
    ready_mode = 2;
    repeat (3) @(posedge clk);
    #(DRIVE);
    for (int n = 0; n < 7; n++) begin
      if (n < 5)
        error_expected.push_back({2'(n % 4), 4'(n + 2)});
      error_pulse(n % 4, n + 2, n % 2);
    end
    repeat (20) @(posedge clk);
    #(DRIVE);
    ready_mode = 0;
    repeat (20) @(posedge clk);
    if (error_expected.size() != 0)
      fail($sformatf("%0d error words missing", error_expected.size()));

    // errors while labels flow
    $display("section: errors while labels flow at cycle %0d", cycle);
    lag_limit = 160;
    start(0);
    fork
      traffic(300, 20, 40, 1);
      begin
        repeat (2000) @(posedge clk);
        #(DRIVE);
        error_expected.push_back({2'd2, 4'd4});
        error_pulse(2, 4, 1);
      end
    join
    flush(0);
    wait_flush_done(0, flush_done_count[0] + 1);
    check_stream(0, 0, "errors");
    lag_limit = 0;

    // reset in the middle of a walk and of a blocked send
    $display("section: reset in the middle of a walk and of a blocked send at cycle %0d", cycle);
    for (int round = 0; round < 2; round++) begin
      ready_mode = round;
      for (int s = 0; s < 4; s++)
        start(s);
      traffic(560, 4, 12, 15);
      repeat (40 + 60 * round) @(posedge clk);
      reset_pulse();
      error_expected.delete();
      for (int s = 0; s < 4; s++) begin
        received[s].delete();
        end_seen[s] = 0;
        end_pending_done[s] = 0;
        frames[s] = 0;
      end
      ready_mode = 0;
      repeat (20) @(posedge clk);
      if (word_valid)
        fail("word after reset with nothing queued");
      #(DRIVE);
      for (int s = 0; s < 4; s++)
        start(s);
      traffic(300, 20, 40, 15);
      for (int s = 0; s < 4; s++) begin
        flush(s);
        wait_flush_done(s, flush_done_count[s] + 1);
        check_stream(s, 0, "after reset");
      end
    end

    $display("label words %0d, overrun words %0d, error words %0d", label_words, overrun_words, error_words);
    if (failures == 0)
      $display("UNIT PASS traceback");
    else
      $display("UNIT FAIL traceback %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 1000000);
    fail("watchdog");
    $display("UNIT FAIL traceback watchdog");
    $finish;
  end

endmodule
