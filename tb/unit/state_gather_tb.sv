// Unit testbench of state_gather
`timescale 1ns/1ps

module state_gather_tb;

`include "bsd_params.vh"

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
  logic [3:0]   page = 0;
  logic         bank_write_valid = 0;
  logic [1:0]   bank_write_stream = 0;
  logic [5:0]   bank_write_address = 0;
  logic [255:0] bank_write_data = 0;
  wire          state_out_tvalid;
  logic         state_out_tready = 1;
  wire  [255:0] state_out_tdata;
  wire          state_out_tlast;
  wire  [1:0]   state_out_tdest;
  wire  [13:0]  state_out_tuser;
  wire          gather_done_valid;
  wire  [1:0]   gather_done_stream;

  // the handshake flop's own reset
  wire          port_rst_n = rst_n;

  state_gather dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

`ifdef DEBUG
  always @(posedge clk) if (cycle > 790 && cycle < 870)
    $display("c%0d wv=%b ws=%0d wi=%0d | cnt=%0d head=%0d hs=%0d hyp=%0d beat=%0d rdy=%h issue=%b cred=%0d | tv=%b tr=%b dest=%0d", cycle,
      winner_valid, winner_stream, winner_index,
      dut.order_count, dut.order_head, dut.gather_stream, dut.hyp, dut.beat,
      dut.winner_ready, dut.issue, dut.credit_count, state_out_tvalid, state_out_tready, state_out_tdest);
`endif

  // bookkeeping
  int failures = 0;
  int cycle = 0;
  int beats = 0;
  int gathers_done = 0;
  int bubbles = 0;
  int worst_latency = 0;
  int ready_mode = 0;
  bit in_gather = 0;
  bit check_bubbles = 1;
  logic [255:0] memory [8][64];
  logic [255:0] expected_data [$];
  logic [16:0]  expected_side [$];
  logic [1:0]   done_expected [$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  function automatic logic [255:0] pattern(input int bank, input int address, input int epoch);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = {8'hC3, 4'(bank), 6'(address), 6'(epoch), 5'(k), 3'(k ^ bank)};
    return value;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // ready patterns
  always @(posedge clk) begin
    case (ready_mode)
      0: state_out_tready <= #(DRIVE) 1;
      1: state_out_tready <= #(DRIVE) (($urandom % 3) != 0);
      2: state_out_tready <= #(DRIVE) (($urandom % 16) < 3);
      default: state_out_tready <= #(DRIVE) 0;
    endcase
  end

  // output monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (state_out_tvalid && state_out_tready) begin
        beats++;
        if (expected_data.size() == 0) begin
          fail("unexpected beat");
        end else begin
          if (state_out_tdata !== expected_data[0] || {state_out_tdest, state_out_tlast, state_out_tuser} !== expected_side[0])
            fail($sformatf("beat %0d: got %h %b, expected %h %b", beats, state_out_tdata[31:0],
                           {state_out_tdest, state_out_tlast, state_out_tuser}, expected_data[0][31:0], expected_side[0]));
          void'(expected_data.pop_front());
          void'(expected_side.pop_front());
        end
        in_gather = !state_out_tlast;
        if (state_out_tlast)
          done_expected.push_back(state_out_tdest);
      end else if (state_out_tvalid) begin
        in_gather = 1;
      end else if (in_gather && state_out_tready && check_bubbles) begin
        bubbles++;
        fail("bubble inside a gather");
      end
      if (gather_done_valid) begin
        gathers_done++;
        if (done_expected.size() == 0)
          fail("unexpected gather_done");
        else if (gather_done_stream !== done_expected[0])
          fail("gather_done stream");
        else
          void'(done_expected.pop_front());
      end
    end
  end

  // handshake must fall with the reset itself
  always @(negedge rst_n) begin
    #0.01;
    if (state_out_tvalid)
      fail("state_out_tvalid high after reset assertion");
  end

  always @(posedge clk) begin
    if (!rst_n && state_out_tvalid)
      fail("state_out_tvalid high in reset");
  end

  // queue occupancy against its five entries
  int queue_peak = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.queue_count > 5)
        fail($sformatf("queue holds %0d words", dut.queue_count));
      if (dut.queue_count > queue_peak)
        queue_peak = dut.queue_count;
    end
  end

  task automatic write_word(input int stream, input int address, input logic [255:0] data);
    int bank;
    bank = 2 * stream + (page[stream] ? 0 : 1);
    bank_write_valid <= 1;
    bank_write_stream <= 2'(stream);
    bank_write_address <= 6'(address);
    bank_write_data <= data;
    memory[bank][address] = data;
    @(posedge clk);
    #(DRIVE);
    bank_write_valid <= 0;
  endtask

  // a return: fill the next bank of a stream and flip its page
  task automatic fill_next(input int stream, input int epoch);
    int bank;
    bank = 2 * stream + (page[stream] ? 0 : 1);
    for (int a = 0; a < 64; a++)
      write_word(stream, a, pattern(bank, a, epoch));
    @(posedge clk);
    #(DRIVE);
    page[stream] = ~page[stream];
  endtask

  // one merge: winners with gaps, expectations pushed at the first winner
  task automatic merge(input int stream, input int gap_max, output int first_cycle);
    logic [2:0] parent [BEAM];
    logic       blank [BEAM];
    logic [9:0] label [BEAM];
    int bank;
    int gap;
    bank = 2 * stream + page[stream];
    for (int j = 0; j < BEAM; j++) begin
      parent[j] = 3'($urandom % BEAM);
      blank[j] = ($urandom % 2) != 0;
      label[j] = blank[j] ? 10'd0 : 10'($urandom);
      for (int b = 0; b < 8; b++) begin
        expected_data.push_back(memory[bank][8 * parent[j] + b]);
        expected_side.push_back({2'(stream), j == BEAM - 1 && b == 7, 3'(j), blank[j], label[j]});
      end
    end
    first_cycle = cycle;
    for (int j = 0; j < BEAM; j++) begin
      winner_valid <= 1;
      winner_stream <= 2'(stream);
      winner_index <= 3'(j);
      winner_parent <= parent[j];
      winner_blank <= blank[j];
      winner_label <= label[j];
      winner_last <= j == BEAM - 1;
      @(posedge clk);
      #(DRIVE);
      winner_valid <= 0;
      gap = $urandom % (gap_max + 1);
      if (gap > 0) begin
        repeat (gap) @(posedge clk);
        #(DRIVE);
      end
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (expected_data.size() != 0 || state_out_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("gather never finished");
        return;
      end
    end
    repeat (3) @(posedge clk);
    #(DRIVE);
  endtask

  initial begin
    int first;
    int started;
    int latency;

    // banks of both pages filled through the write port
    // a falling edge at power-up clears the asynchronous flip-flops
    #(PERIOD / 10.0);
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(PERIOD / 3.0);
    rst_n = 1;
    @(posedge clk);
    #(DRIVE);
    for (int s = 0; s < 4; s++) begin
      fill_next(s, 1);
      fill_next(s, 2);
    end

    // latency with the engine free and tready high
    for (int s = 0; s < 4; s++) begin
      fork
        merge(s, 1, started);
        begin
          @(posedge clk iff winner_valid);
          first = cycle;
          while (!state_out_tvalid)
            @(posedge clk);
          latency = cycle - first;
          if (latency > worst_latency)
            worst_latency = latency;
        end
      join
      wait_idle();
    end
    $display("first word %0d cycles after the first winner", worst_latency);
    if (worst_latency > 6)
      fail("first word later than 6 cycles");

    // back-to-back merges of all streams, fast winners, each ready pattern,
    // with returns writing the next banks meanwhile
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      for (int round = 0; round < 3; round++) begin
        fork
          begin
            for (int s = 0; s < 4; s++)
              merge((s + round) % 4, 1, started);
          end
          begin
            repeat (20) @(posedge clk);
            #(DRIVE);
            for (int a = 0; a < 64; a++)
              write_word(round % 4, a, pattern(2 * (round % 4) + (page[round % 4] ? 0 : 1), a, 40 + round));
          end
        join
        wait_idle();
      end
    end

    // slow winners leave gaps that are not bubbles of the gather itself
    check_bubbles = 0;
    ready_mode = 1;
    for (int s = 0; s < 4; s++)
      merge(s, 12, started);
    wait_idle();
    check_bubbles = 1;

    // reset in the middle of a stalled gather and of a running one
    for (int mode = 3; mode >= 1; mode = mode - 2) begin
      ready_mode = mode;
      fork
        begin
          merge(1, 1, started);
          merge(2, 1, started);
        end
      join
      repeat (12) @(posedge clk);
      #(PERIOD * 0.45);
      rst_n = 0;
      expected_data.delete();
      expected_side.delete();
      done_expected.delete();
      in_gather = 0;
      repeat (3) @(posedge clk);
      #(PERIOD * 0.3);
      rst_n = 1;
      @(posedge clk);
      #(DRIVE);
      ready_mode = 1;
      repeat (10) @(posedge clk);
      if (state_out_tvalid)
        fail("state_out_tvalid after reset with nothing queued");
      #(DRIVE);
      merge(3, 1, started);
      merge(0, 2, started);
      wait_idle();
    end

    // a flip between gathers of the same stream
    ready_mode = 1;
    merge(2, 1, started);
    wait_idle();
    fill_next(2, 9);
    merge(2, 1, started);
    wait_idle();

    $display("beats %0d, gathers %0d, bubbles %0d, queue peak %0d", beats, gathers_done, bubbles, queue_peak);
    if (expected_data.size() != 0)
      fail("beats missing");
    if (failures == 0)
      $display("UNIT PASS state_gather");
    else
      $display("UNIT FAIL state_gather %0d failures", failures);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    fail("watchdog");
    $display("UNIT FAIL state_gather watchdog");
    $finish;
  end

endmodule
