// Unit testbench of transcript_fifo
// The resets of both domains go through reset_sync as in the top. Words carry
// a sequence number, so that loss, duplicates and reordering show, and words
// may be lost only when they were accepted before a reset.
`timescale 1ns/1ps

module transcript_fifo_tb;

  localparam real PERIOD = 1.25;
  localparam real AUDIO_PERIOD = 5.086;
  localparam real DRIVE = 0.1;

  logic        clk = 0;
  logic        audio_clk = 0;
  logic        rst_n_pin = 1;
  logic        audio_rst_n_pin = 1;
  logic        scan_mode = 0;
  logic        word_valid = 0;
  wire         word_ready;
  logic [31:0] word = 0;
  wire         transcript_valid;
  logic        transcript_ready = 1;
  wire  [31:0] transcript_data;
  wire         rst_n;
  wire         audio_rst_n;

  reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n_pin), .scan_mode(scan_mode), .rst_n_out(rst_n));
  reset_sync u_audio_reset (.clk(audio_clk), .rst_n_in(audio_rst_n_pin), .scan_mode(scan_mode), .rst_n_out(audio_rst_n));

  transcript_fifo dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;
  initial begin
    #(AUDIO_PERIOD / 3.0);
    forever #(AUDIO_PERIOD / 2.0) audio_clk = ~audio_clk;
  end

  int failures = 0;
  int accepted = 0;
  int received = 0;
  int expected_next = 0;
  int accepted_at_reset = 0;
  int write_mode = 0;
  int read_mode = 0;
  int gaps = 0;
  int in_flight_max = 0;
  bit reset_since = 0;
  bit writing = 0;
  // The power-up reset finds the synchronizers in any state, so a simulator
  // may clear the asynchronous flip-flops only at the first clock edge.
  bit powered = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at %0t", message, $time);
  endtask

  // writer on clk
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= #(DRIVE) 0;
    end else begin
      if (word_valid && word_ready)
        accepted++;
      if (word_valid && !word_ready) begin
        word_valid <= #(DRIVE) 1;
      end else if (writing && (write_mode == 0 || ($urandom % 8) == 0)) begin
        word_valid <= #(DRIVE) 1;
        word <= #(DRIVE) 32'(accepted);
      end else begin
        word_valid <= #(DRIVE) 0;
      end
    end
  end

  // reader on audio_clk
  always @(posedge audio_clk) begin
    case (read_mode)
      0: transcript_ready <= #(DRIVE) 1;
      1: transcript_ready <= #(DRIVE) (($urandom % 3) == 0);
      default: transcript_ready <= #(DRIVE) 0;
    endcase
    if (audio_rst_n_pin && transcript_valid && transcript_ready) begin
      received++;
      if (int'(transcript_data) != expected_next) begin
        if (reset_since && expected_next < accepted_at_reset && int'(transcript_data) == accepted_at_reset) begin
          gaps++;
        end else begin
          fail($sformatf("word %0d, expected %0d (reset %b, %0d accepted before it)", transcript_data, expected_next,
                         reset_since, accepted_at_reset));
        end
      end
      expected_next = int'(transcript_data) + 1;
      // words taken before the reset may still leave until the audio side resets
      if (int'(transcript_data) >= accepted_at_reset)
        reset_since = 0;
    end
    if (powered && !audio_rst_n_pin && transcript_valid)
      fail("transcript_valid high in audio reset");
  end

  always @(posedge clk) begin
    if (accepted - expected_next > in_flight_max)
      in_flight_max = accepted - expected_next;
    if (powered && !rst_n && word_ready)
      fail("word_ready high in core reset");
  end

  // handshake must fall with the reset itself
  always @(negedge audio_rst_n_pin) begin
    #0.01;
    if (powered && transcript_valid)
      fail("transcript_valid high after audio reset assertion");
  end

  task automatic drain();
    int waited = 0;
    writing = 0;
    while (expected_next != accepted || word_valid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("drain: %0d accepted, next expected %0d", accepted, expected_next));
        return;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(PERIOD * 0.45);
    rst_n_pin = 0;
    accepted_at_reset = accepted;
    reset_since = 1;
    repeat (cycles) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n_pin = 1;
  endtask

  task automatic audio_reset(input int cycles);
    @(posedge audio_clk);
    #(AUDIO_PERIOD * 0.4);
    audio_rst_n_pin = 0;
    accepted_at_reset = accepted;
    reset_since = 1;
    repeat (cycles) @(posedge audio_clk);
    #(AUDIO_PERIOD * 0.3);
    audio_rst_n_pin = 1;
  endtask

  initial begin
    // a falling edge at power-up clears the asynchronous flip-flops
    #(PERIOD / 10.0);
    rst_n_pin = 0;
    audio_rst_n_pin = 0;
    repeat (3) @(posedge audio_clk);
    #(PERIOD / 3.0);
    rst_n_pin = 1;
    audio_rst_n_pin = 1;
    powered = 1;
    repeat (20) @(posedge audio_clk);

    // full rate writer, each reader pattern
    for (int mode = 0; mode < 3; mode++) begin
      read_mode = mode;
      writing = 1;
      repeat (600) @(posedge clk);
      read_mode = 0;
      drain();
    end
    $display("at most %0d words in flight", in_flight_max);
    if (in_flight_max > 9)
      fail("more words in flight than the FIFO holds");

    // audio reset with the FIFO full and the writer waiting
    read_mode = 2;
    writing = 1;
    repeat (200) @(posedge clk);
    audio_reset(4);
    repeat (100) @(posedge clk);
    read_mode = 0;
    repeat (400) @(posedge clk);
    drain();

    // audio reset while words flow
    read_mode = 1;
    write_mode = 1;
    writing = 1;
    repeat (300) @(posedge clk);
    audio_reset(3);
    repeat (300) @(posedge clk);
    drain();

    // core reset while words flow and with the FIFO full
    for (int mode = 1; mode < 3; mode++) begin
      read_mode = mode;
      write_mode = 0;
      writing = 1;
      repeat (300) @(posedge clk);
      core_reset(5);
      repeat (50) @(posedge clk);
      #(DRIVE);
      read_mode = 0;
      writing = 1;
      repeat (300) @(posedge clk);
      drain();
    end

    // both resets overlapping
    read_mode = 1;
    writing = 1;
    repeat (200) @(posedge clk);
    fork
      core_reset(20);
      begin
        repeat (3) @(posedge clk);
        audio_reset(2);
      end
    join
    writing = 1;
    repeat (300) @(posedge clk);
    drain();

    // scan mode bypasses the reset synchronizers
    scan_mode = 1;
    #(PERIOD * 0.3);
    rst_n_pin = 0;
    #0.01;
    if (dut.rst_n_audio !== 1'b0 || rst_n !== 1'b0)
      fail("core reset copy not bypassed in scan mode");
    #(PERIOD);
    rst_n_pin = 1;
    #0.01;
    if (dut.rst_n_audio !== 1'b1 || rst_n !== 1'b1)
      fail("core reset copy not released with the pin in scan mode");
    audio_rst_n_pin = 0;
    #0.01;
    if (dut.audio_rst_n_core !== 1'b0)
      fail("audio reset copy not bypassed in scan mode");
    audio_rst_n_pin = 1;
    scan_mode = 0;
    reset_since = 1;
    accepted_at_reset = accepted;
    repeat (20) @(posedge audio_clk);
    writing = 1;
    repeat (200) @(posedge clk);
    drain();

    $display("accepted %0d, received %0d, gaps at resets %0d", accepted, received, gaps);
    if (failures == 0)
      $display("UNIT PASS transcript_fifo");
    else
      $display("UNIT FAIL transcript_fifo %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    fail("watchdog");
    $display("UNIT FAIL transcript_fifo watchdog");
    $finish;
  end

endmodule
