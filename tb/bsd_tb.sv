// Self-checking top-level testbench of the beam search decoder
`timescale 1ns/1ps

module bsd_tb;

`include "bsd_params.vh"

  localparam int GATHER_BEATS = 8 * BEAM;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int GATHER_DEPTH = 4096;
  localparam int WORD_DEPTH = 1024;
  localparam int READY_RISE_CYCLES = 16;
  localparam int WORD_RISE_CYCLES = 16;
  localparam int TURNAROUND_LIMIT = 30;
  localparam real AUDIO_PERIOD = 5.086;
  localparam real DRIVE_DELAY = 0.1;
  localparam real CHECK_DELAY = 0.001;

  // ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         audio_clk = 0;
  logic         audio_rst_n = 1;
  logic         score_tvalid = 0;
  wire          score_tready;
  logic [255:0] score_tdata = '0;
  logic         score_tlast = 0;
  logic [1:0]   score_tdest = 0;
  logic [0:0]   score_tuser = 0;
  wire          state_out_tvalid;
  logic         state_out_tready = 1;
  wire  [255:0] state_out_tdata;
  wire          state_out_tlast;
  wire  [1:0]   state_out_tdest;
  wire  [13:0]  state_out_tuser;
  logic         state_in_tvalid = 0;
  wire          state_in_tready;
  logic [255:0] state_in_tdata = '0;
  logic         state_in_tlast = 0;
  logic [1:0]   state_in_tdest = 0;
  wire          transcript_valid;
  logic         transcript_ready = 1;
  wire  [31:0]  transcript_data;
  logic         scan_mode = 0;
  wire  [15:0]  scan_out;

  beam_search_decoder dut (
    .clk(clk), .rst_n(rst_n), .audio_clk(audio_clk), .audio_rst_n(audio_rst_n),
    .score_tvalid(score_tvalid), .score_tready(score_tready), .score_tdata(score_tdata),
    .score_tlast(score_tlast), .score_tdest(score_tdest), .score_tuser(score_tuser),
    .state_out_tvalid(state_out_tvalid), .state_out_tready(state_out_tready),
    .state_out_tdata(state_out_tdata), .state_out_tlast(state_out_tlast),
    .state_out_tdest(state_out_tdest), .state_out_tuser(state_out_tuser),
    .state_in_tvalid(state_in_tvalid), .state_in_tready(state_in_tready),
    .state_in_tdata(state_in_tdata), .state_in_tlast(state_in_tlast),
    .state_in_tdest(state_in_tdest),
    .transcript_valid(transcript_valid), .transcript_ready(transcript_ready),
    .transcript_data(transcript_data),
    .scan_en(1'b0), .scan_mode(scan_mode), .scan_in(16'h0), .scan_out(scan_out)
  );

  // vectors
  logic [287:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [63:0]  gather_expected [0:GATHER_DEPTH-1];
  logic [55:0]  word_expected [0:WORD_DEPTH-1];
  string        test_name;
  real          period_ns = 1.25;

  // run state
  int    failures = 0;
  int    cycle = 0;
  int    watchdog_cycles = 200000;
  bit    checking = 0;
  bit    started = 0;
  bit    finished = 0;
  int    phase = 0;
  int    audio_epoch = 0;
  int    core_release_cycle = 0;
  bit    port_up = 0;
  bit    verbose = 0;

  // modes
  bit    mode_toggle_state = 0;
  bit    mode_toggle_transcript = 0;
  bit    mode_hold_state = 0;
  bit    mode_block_transcript = 0;
  bit    mode_stall_ends = 0;
  int    stall_hypothesis_cycles = 0;
  int    stall_gather_cycles = 0;
  int    stall_beat = 0;
  int    stall_left = 0;
  bit    stall_done = 0;

  // gathers and returns
  int    gather_head = 0;
  int    gather_beat = 0;
  bit    gather_started = 0;
  int    gathers_checked = 0;
  int    return_count [4];
  int    returns_done [4];
  int    return_beat [4];
  int    return_done_cycle [4];
  int    return_length [4][$];
  logic [255:0] return_data [$];
  logic [5:0]   return_control [$];
  bit    edge_in_valid = 0;
  logic [1:0] edge_in_dest = 0;
  int    edge_in_beat = 0;

  // score port figures
  int    accepted_beats = 0;
  int    valid_cycles = 0;
  int    worst_turnaround = 0;
  int    frame_last_cycle [$];

  // transcript
  int    words_taken = 0;
  int    words_skipped = 0;
  bit    gap_open [4];
  logic [31:0] ordered_words [4][$];
  logic [7:0]  ordered_phase [4][$];
  logic [7:0]  ordered_epoch [4][$];
  logic [31:0] error_words [4][$];
  logic [7:0]  error_phase [4][$];
  logic [7:0]  error_epoch [4][$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s at cycle %0d (%0t)", message, cycle, $realtime);
  endtask

  function automatic logic [255:0] state_word(input int stream, input int count, input int index, input int word);
    logic [31:0] tag;
    logic [255:0] value;
    tag = {8'h5A, 2'(stream), 10'(count), 8'(index), 4'(word)};
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = tag ^ (32'(k) << 29);
    return value;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(AUDIO_PERIOD / 3.0);
    forever begin
      #(AUDIO_PERIOD / 2.0) audio_clk = ~audio_clk;
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && !finished) begin
      fail("watchdog");
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // handshake outputs in and out of reset
  always @(posedge clk) begin
    if (checking && !rst_n) begin
      if (score_tready)
        fail("score_tready high in reset");
      if (state_out_tvalid)
        fail("state_out_tvalid high in reset");
      if (state_in_tready)
        fail("state_in_tready high in reset");
    end
    if (checking && rst_n) begin
      if (score_tready)
        port_up <= 1;
      else if (port_up)
        fail("score_tready low out of reset");
      else if (cycle - core_release_cycle > READY_RISE_CYCLES)
        fail("score_tready not raised after reset");
      if (score_tvalid && (port_up || score_tready)) begin
        valid_cycles <= valid_cycles + 1;
        if (score_tready)
          accepted_beats <= accepted_beats + 1;
      end
    end
  end

  always @(negedge rst_n) begin
    #(CHECK_DELAY);
    if (started && (score_tready || state_in_tready || state_out_tvalid))
      fail($sformatf("handshake outputs %b%b%b not low right after rst_n fell", score_tready, state_in_tready,
                     state_out_tvalid));
  end

  always @(posedge audio_clk) begin
    if (checking && !audio_rst_n && transcript_valid)
      fail("transcript_valid high in audio reset");
  end

  always @(negedge audio_rst_n) begin
    #(CHECK_DELAY);
    if (started && transcript_valid)
      fail("transcript_valid not low right after audio_rst_n fell");
  end

  // outputs hold while a transfer waits
  logic         held_out_valid = 0;
  logic [272:0] held_out = '0;
  always @(posedge clk) begin
    if (rst_n && held_out_valid && (!state_out_tvalid ||
        {state_out_tdata, state_out_tuser, state_out_tlast, state_out_tdest} !== held_out))
      fail("state_out changed while waiting for state_out_tready");
    held_out_valid <= rst_n && state_out_tvalid && !state_out_tready;
    held_out <= {state_out_tdata, state_out_tuser, state_out_tlast, state_out_tdest};
  end

  logic        held_word_valid = 0;
  logic [31:0] held_word = '0;
  int          held_word_phase = 0;
  always @(posedge audio_clk) begin
    if (audio_rst_n && rst_n && held_word_valid && held_word_phase == phase
        && (!transcript_valid || transcript_data !== held_word))
      fail("transcript word changed while waiting for transcript_ready");
    held_word_valid <= audio_rst_n && rst_n && transcript_valid && !transcript_ready;
    held_word <= transcript_data;
    held_word_phase <= phase;
  end

  // core reset: everything in flight is lost
  always @(negedge rst_n) begin
    if (started) begin
      phase = phase + 1;
      port_up = 0;
      gather_started = 0;
      gather_beat = 0;
      for (int s = 0; s < 4; s++) begin
        return_count[s] = 0;
        returns_done[s] = 0;
        return_beat[s] = 0;
        return_done_cycle[s] = 0;
        return_length[s].delete();
      end
      return_data.delete();
      return_control.delete();
      frame_last_cycle.delete();
      while (gather_expected[gather_head][63:56] != 8'hFF && gather_expected[gather_head][63:56] < 8'(phase))
        gather_head++;
    end
  end

  always @(negedge audio_rst_n) begin
    if (started) begin
      audio_epoch = audio_epoch + 1;
      for (int s = 0; s < 4; s++)
        gap_open[s] = 1;
    end
  end

  // reset copies that cross between the clocks
  // The probe reads nets inside the design, which sign-off's bench rules forbid and a flat netlist does not have,
  // so it is built only on request (+define+BSD_TB_PROBES, RTL only). A copy may change at a rising edge of the
  // clock whose logic it reaches, or in the time step where that side's own reset input falls. The read side's
  // copy of the core reset clears transcript_valid and the write pointer's synchronizer asynchronously and the
  // read pointers at the next edges, so it may also fall with rst_n if those two are cleared in that time step. With scan_mode high the copies follow the reset pins, so the
  // probe stops there.
`ifdef BSD_TB_PROBES
  realtime clk_edge_at = -1.0;
  realtime audio_edge_at = -1.0;
  realtime core_reset_at = -1.0;
  realtime audio_reset_at = -1.0;
  int      crossing_changes = 0;

  always @(posedge clk) clk_edge_at = $realtime;
  always @(posedge audio_clk) audio_edge_at = $realtime;
  always @(negedge rst_n) core_reset_at = $realtime;
  always @(negedge audio_rst_n) audio_reset_at = $realtime;

  always @(dut.word_ready) begin
    automatic realtime changed = $realtime;
    #(CHECK_DELAY);
    crossing_changes++;
    if (!scan_mode && changed > 0 && changed != clk_edge_at && changed != core_reset_at)
      fail($sformatf("word_ready changed to %b at %0.3f ns, away from a rising clk edge", dut.word_ready, changed));
  end

  always @(dut.transcript.write_rst_n) begin
    automatic realtime changed = $realtime;
    #(CHECK_DELAY);
    crossing_changes++;
    if (!scan_mode && changed > 0 && changed != clk_edge_at && changed != core_reset_at)
      fail($sformatf("transcript.write_rst_n changed to %b at %0.3f ns, away from a rising clk edge",
                     dut.transcript.write_rst_n, changed));
  end

  always @(dut.transcript.read_rst_n) begin
    automatic realtime changed = $realtime;
    #(CHECK_DELAY);
    crossing_changes++;
    if (!scan_mode && changed > 0 && changed != audio_edge_at && changed != audio_reset_at
        && !(changed == core_reset_at && dut.transcript.read_rst_n === 1'b0 && dut.transcript.transcript_valid === 1'b0
             && dut.transcript.write_gray_audio === 4'd0))
      fail($sformatf("transcript.read_rst_n changed to %b at %0.3f ns, away from a rising audio_clk edge%s",
                     dut.transcript.read_rst_n, changed,
                     changed == core_reset_at ? " and without clearing the read side at once" : ""));
  end

  final $display("reset crossing probe: %0d changes checked", crossing_changes);
`else
  initial $display("NOTE reset crossing probe not built (needs +define+BSD_TB_PROBES on RTL), so not run");
`endif

  // gather monitor
  always @(posedge clk) begin
    logic [63:0] entry;
    logic [255:0] data;
    int stream;
    if (rst_n && state_out_tvalid && !gather_started) begin
      gather_started = 1;
      if (frame_last_cycle.size() > 0) begin
        if (cycle - frame_last_cycle[0] > worst_turnaround)
          worst_turnaround = cycle - frame_last_cycle[0];
        void'(frame_last_cycle.pop_front());
      end
    end
    if (rst_n && state_out_tvalid && state_out_tready) begin
      entry = gather_expected[gather_head];
      stream = int'(entry[49:48]);
      if (entry[63:56] != 8'(phase)) begin
        fail($sformatf("unexpected state_out beat %h/%0d/%h", state_out_tdata[31:0], state_out_tdest, state_out_tuser));
      end else begin
        data = state_word(stream, int'(entry[27:16]), int'(entry[7:0]), gather_beat % 8);
        if (state_out_tdata !== data || state_out_tdest !== 2'(stream) || state_out_tuser !== entry[45:32]
            || state_out_tlast !== (gather_beat == GATHER_BEATS - 1))
          fail($sformatf("state_out beat %0d of row %0d: got %h/%0d/%h/%b, expected %h/%0d/%h/%b", gather_beat,
                         gather_head, state_out_tdata[31:0], state_out_tdest, state_out_tuser, state_out_tlast,
                         data[31:0], stream, entry[45:32], gather_beat == GATHER_BEATS - 1));
        if (gather_beat % 8 == 7)
          gather_head++;
        gathers_checked++;
        if (gather_beat == GATHER_BEATS - 1) begin
          automatic int length = GATHER_BEATS;
          if (return_length[stream].size() > 0)
            length = return_length[stream].pop_front();
          push_return(stream, length % 4096, length[12], length[16], int'(length[18:17]));
          if (length[13])
            push_return(length[15:14], 8, 0);
          gather_beat = 0;
          gather_started = 0;
        end else begin
          gather_beat++;
        end
      end
    end
  end

  // NPU returns
  // A return may leave out its tlast, so a return counts as done when its last pushed beat is taken.
  // Its beats after the first may carry another tdest, and every beat is counted for the stream of the first.
  task automatic push_return(input int stream, input int length, input bit no_last = 0, input bit other = 0,
                             input int other_dest = 0);
    for (int k = 0; k < length; k++) begin
      return_data.push_back(state_word(stream, return_count[stream], (k / 8) % 256, k % 8));
      return_control.push_back({2'(stream), k == length - 1, k == length - 1 && !no_last,
                                other && k > 0 ? 2'(other_dest) : 2'(stream)});
    end
    return_count[stream]++;
  endtask

  always @(posedge clk) begin
    edge_in_valid <= state_in_tvalid;
    edge_in_dest <= state_in_tdest;
    edge_in_beat <= return_beat[state_in_tdest];
    if (!rst_n) begin
      state_in_tvalid <= #(DRIVE_DELAY) 0;
    end else begin
      if (state_in_tvalid && state_in_tready) begin
        automatic int owner = int'(return_control[0][5:4]);
        if (return_control[0][3]) begin
          if (verbose)
            $display("%0d return of stream %0d ends", cycle, owner);
          returns_done[owner]++;
          return_beat[owner] = 0;
          return_done_cycle[owner] = cycle;
        end else begin
          return_beat[owner]++;
        end
        void'(return_data.pop_front());
        void'(return_control.pop_front());
      end
      if (return_data.size() > 0) begin
        state_in_tvalid <= #(DRIVE_DELAY) 1;
        state_in_tdata <= #(DRIVE_DELAY) return_data[0];
        state_in_tlast <= #(DRIVE_DELAY) return_control[0][2];
        state_in_tdest <= #(DRIVE_DELAY) return_control[0][1:0];
      end else begin
        state_in_tvalid <= #(DRIVE_DELAY) 0;
      end
    end
  end

  // ready patterns
  // A stall counts only cycles in which the beat is presented, so every stall holds a waiting beat.
  always @(posedge clk) begin
    if (!rst_n) begin
      stall_beat = 0;
      stall_left = 0;
      stall_done = 0;
    end else if (state_out_tvalid && state_out_tready) begin
      stall_beat = (stall_beat + 1) % GATHER_BEATS;
      stall_done = 0;
    end else if (state_out_tvalid && stall_left > 0) begin
      stall_left--;
    end
    if (mode_stall_ends && !stall_done && stall_left == 0 && stall_beat % 8 == 7) begin
      stall_left = stall_beat == GATHER_BEATS - 1 ? stall_gather_cycles : stall_hypothesis_cycles;
      stall_done = 1;
    end
    if (mode_hold_state || stall_left > 0)
      state_out_tready <= #(DRIVE_DELAY) 0;
    else if (mode_toggle_state)
      state_out_tready <= #(DRIVE_DELAY) (($urandom % 3) != 0);
    else
      state_out_tready <= #(DRIVE_DELAY) 1;
  end

  always @(posedge audio_clk) begin
    if (mode_block_transcript)
      transcript_ready <= #(DRIVE_DELAY) 0;
    else if (mode_toggle_transcript)
      transcript_ready <= #(DRIVE_DELAY) (($urandom % 2) != 0);
    else
      transcript_ready <= #(DRIVE_DELAY) 1;
  end

  // transcript monitor
  function automatic bit skippable(input int stream);
    return ordered_phase[stream][0] < 8'(phase) || (gap_open[stream] && ordered_epoch[stream][0] < 8'(audio_epoch));
  endfunction

  task automatic take_word(input logic [31:0] word);
    int stream;
    stream = int'(word[29:28]);
    if (word[31:30] == 2'b10) begin
      for (int k = 0; k < error_words[stream].size(); k++) begin
        if (error_words[stream][k] === word && error_phase[stream][k] == 8'(phase)) begin
          error_words[stream].delete(k);
          error_phase[stream].delete(k);
          error_epoch[stream].delete(k);
          return;
        end
      end
      fail($sformatf("unexpected error word %h", word));
      return;
    end
    forever begin
      if (ordered_words[stream].size() == 0) begin
        fail($sformatf("unexpected transcript word %h", word));
        return;
      end
      if (ordered_words[stream][0] === word && ordered_phase[stream][0] == 8'(phase)) begin
        void'(ordered_words[stream].pop_front());
        void'(ordered_phase[stream].pop_front());
        void'(ordered_epoch[stream].pop_front());
        gap_open[stream] = 0;
        return;
      end
      if (!skippable(stream)) begin
        fail($sformatf("transcript word %h, expected %h", word, ordered_words[stream][0]));
        return;
      end
      void'(ordered_words[stream].pop_front());
      void'(ordered_phase[stream].pop_front());
      void'(ordered_epoch[stream].pop_front());
      words_skipped++;
    end
  endtask

  always @(posedge audio_clk) begin
    if (audio_rst_n && rst_n && transcript_valid && transcript_ready) begin
      if (verbose)
        $display("%0d word %h", cycle, transcript_data);
      take_word(transcript_data);
      words_taken++;
    end
  end

  // score driver
  function automatic bit at_clock_edge();
    real offset;
    offset = $realtime - period_ns / 2.0;
    offset = offset - $floor(offset / period_ns) * period_ns;
    return offset < 0.001 || offset > period_ns - 0.001;
  endfunction

  task automatic drive_beat(input logic [255:0] data, input bit last, input bit user, input logic [1:0] dest);
    if (at_clock_edge())
      fail("score beat driven at a clock edge");
    score_tvalid <= 1;
    score_tdata <= data;
    score_tlast <= last;
    score_tuser <= user;
    score_tdest <= dest;
    do
      @(posedge clk);
    while (!(score_tready && rst_n));
    #(DRIVE_DELAY);
    score_tvalid <= 0;
  endtask

  task automatic drive_command(input int stream, input logic [7:0] code);
    drive_beat(256'(code), 0, 1, 2'(stream));
  endtask

  // core reset between edges in mid-traffic, then a start and its initial return at once
  task automatic core_reset(input int hold, input int restart);
    int release_cycle;
    if (!(state_out_tvalid && state_in_tvalid && score_tvalid))
      fail("core reset not in mid-traffic");
    #(period_ns * 0.35);
    rst_n = 0;
    repeat (hold) @(posedge clk);
    #(DRIVE_DELAY);
    score_tvalid <= 1;
    score_tdata <= 256'(8'h01);
    score_tuser <= 1;
    score_tdest <= 2'(restart);
    score_tlast <= 0;
    #(period_ns * 0.2);
    rst_n = 1;
    release_cycle = cycle;
    core_release_cycle = cycle;
    push_return(restart, 8);
    do
      @(posedge clk);
    while (!(score_tready && rst_n));
    if (!edge_in_valid_now(restart))
      fail("initial return not presented with the first command after reset");
    $display("core reset: first beat taken %0d cycles after release", cycle - release_cycle);
    #(DRIVE_DELAY);
    score_tvalid <= 0;
  endtask

  function automatic bit edge_in_valid_now(input int stream);
    return state_in_tvalid && state_in_tdest == 2'(stream) && return_beat[stream] == 0;
  endfunction

  // audio reset between audio edges while words move
  task automatic audio_reset(input int hold, input bit pending);
    real released;
    int taken;
    taken = words_taken;
    @(posedge audio_clk);
    #(AUDIO_PERIOD * 0.4);
    if (!(transcript_valid || words_taken != taken) || !score_tvalid)
      fail("audio reset not in mid-traffic");
    audio_rst_n = 0;
    repeat (hold) @(posedge audio_clk);
    #(AUDIO_PERIOD * 0.3);
    audio_rst_n = 1;
    released = $realtime;
    taken = words_taken;
    if (pending) begin
      for (int k = 0; k < WORD_RISE_CYCLES && words_taken == taken; k++)
        @(posedge audio_clk);
      #(CHECK_DELAY);
      if (words_taken == taken)
        fail("no transcript word after the audio reset ended");
      else
        $display("audio reset: first word taken %0.3f ns after release", $realtime - released);
    end
  endtask

  // both resets on an idle design, scan_mode changed while they are low
  // scan_en stays low, so the chains never shift. Note that scan_mode also holds the clock gates open, so the
  // score table loads in every cycle and the vectors merge no frame in that mode.
  task automatic reset_in_mode(input bit mode);
    while (words_outstanding() != 0 || transcript_valid)
      @(posedge clk);
    #(DRIVE_DELAY);
    if (score_tvalid || state_out_tvalid || state_in_tvalid || transcript_valid || return_data.size() > 0)
      fail("mode reset not on an idle design");
    #(period_ns * 0.35);
    rst_n = 0;
    audio_rst_n = 0;
    repeat (2) @(posedge clk);
    @(posedge audio_clk);
    #(DRIVE_DELAY);
    scan_mode = mode;
    repeat (2) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1;
    audio_rst_n = 1;
    core_release_cycle = cycle;
    $display("scan_mode %b from cycle %0d", scan_mode, cycle);
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_frame(inout int index);
    logic [287:0] line;
    logic [31:0] x;
    logic [31:0] fill;
    logic [15:0] base;
    logic [15:0] mask;
    logic [255:0] data;
    int count;
    int first;
    int last;
    int trigger_beat;
    int trigger_kind;
    int hold;
    int words_before;
    int release_beat;
    bit fired;
    line = stimulus[index];
    x = line[31:0];
    fill = line[191:160];
    base = line[47:32];
    mask = line[63:48];
    count = int'(line[79:64]);
    trigger_beat = int'(line[111:96]);
    trigger_kind = int'(line[115:112]);
    hold = int'(line[127:120]);
    first = index + 1;
    last = first;
    while (stimulus[last][287:280] == 8'h05 || stimulus[last][287:280] == 8'h0F)
      last++;
    words_before = words_taken;
    release_beat = -1;
    fired = 0;
    for (int beat = 0; beat < count; beat++) begin
      for (int k = first; k < last; k++)
        if (stimulus[k][287:280] == 8'h0F && int'(stimulus[k][279:260]) == beat)
          drive_beat(256'(stimulus[k][7:0]), 1, 1, stimulus[k][257:256]);
      for (int lane = 0; lane < 16; lane++) begin
        if (line[31:0] != 0) begin
          x = xorshift(x);
          data[16*lane +: 16] = base - (x[15:0] & mask);
        end else begin
          data[16*lane +: 16] = base;
        end
      end
      if (beat == 0 && fill != 0)
        for (int lane = int'(line[151:144]); lane < 16; lane++) begin
          fill = xorshift(fill);
          data[16*lane +: 16] = fill[15:0];
        end
      for (int k = first; k < last; k++)
        if (stimulus[k][287:280] == 8'h05 && int'(stimulus[k][279:260]) == beat)
          data[16*int'(stimulus[k][259:256]) +: 16] = stimulus[k][15:0];

      // a core reset cuts the frame once a gather, a return and a transcript word are all moving
      if (trigger_kind == 1 && !fired && beat > trigger_beat) begin
        if (release_beat < 0 && state_out_tvalid && state_in_tvalid) begin
          mode_block_transcript = 0;
          words_before = words_taken;
          release_beat = beat;
        end
        if (release_beat >= 0 && (words_taken > words_before || beat - release_beat > 40)) begin
          if (words_taken == words_before)
            fail("no transcript word moved before the core reset");
          score_tvalid <= 1;
          score_tdata <= data;
          score_tlast <= 0;
          score_tuser <= 0;
          score_tdest <= line[257:256];
          core_reset(hold, int'(line[137:136]));
          fired = 1;
          break;
        end
      end
      if (trigger_kind == 2 && !fired && beat >= trigger_beat && words_taken - words_before >= int'(line[135:128])) begin
        fork
          audio_reset(hold, line[138]);
        join_none
        fired = 1;
      end
      if (trigger_kind == 3 && !fired && beat == trigger_beat) begin
        mode_block_transcript = 0;
        fired = 1;
      end
      // only beat 0 carries the stream
      drive_beat(data, line[80] && beat == count - 1, 0, beat == 0 ? line[257:256] : line[257:256] + 2'(beat));
    end
    if (trigger_kind != 0 && !fired)
      fail("reset case not placed in its frame");
    if (line[264] && !(trigger_kind == 1 && fired))
      frame_last_cycle.push_back(cycle - 1);
    index = last - 1;
  endtask

  task automatic wait_settled(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      if (state_out_tvalid || return_data.size() > 0 || state_in_tvalid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic load_expectations();
    int k;
    for (int s = 0; s < 4; s++) begin
      ordered_words[s].delete();
      error_words[s].delete();
      gap_open[s] = 0;
      return_count[s] = 0;
      returns_done[s] = 0;
      return_beat[s] = 0;
      return_done_cycle[s] = 0;
    end
    k = 0;
    while (word_expected[k][55:48] != 8'hFF) begin
      automatic int stream = int'(word_expected[k][29:28]);
      if (word_expected[k][39:32] != 0) begin
        error_words[stream].push_back(word_expected[k][31:0]);
        error_phase[stream].push_back(word_expected[k][55:48]);
        error_epoch[stream].push_back(word_expected[k][47:40]);
      end else begin
        ordered_words[stream].push_back(word_expected[k][31:0]);
        ordered_phase[stream].push_back(word_expected[k][55:48]);
        ordered_epoch[stream].push_back(word_expected[k][47:40]);
      end
      k++;
    end
  endtask

  function automatic int words_outstanding();
    int total = 0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < ordered_words[s].size(); k++)
        if (ordered_phase[s][k] == 8'(phase) && ordered_epoch[s][k] == 8'(audio_epoch))
          total++;
      for (int k = 0; k < error_words[s].size(); k++)
        if (error_phase[s][k] == 8'(phase) && error_epoch[s][k] == 8'(audio_epoch))
          total++;
    end
    return total;
  endfunction

  // sequence
  initial begin
    logic [287:0] line;
    logic [7:0] op;
    logic [23:0] arg;
    int index;
    int drained;
    int end_cycle;
    int lost;
    string folder;
    #0;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "gather.hex"}, gather_expected);
    $readmemh({folder, "transcript.hex"}, word_expected);
    load_expectations();

    // The generator writes its BEAM into the first line, so vectors left over from another size stop here.
    if (stimulus[0][287:280] != 8'h0E || int'(stimulus[0][7:0]) != BEAM) begin
      $display("BENCH FAIL %s was generated for BEAM %0d, the RTL has BEAM %0d", folder, stimulus[0][7:0], BEAM);
      $finish(0);
    end

    // both resets asserted with an edge, released away from the clock edges
    // a register whose reset input starts low sees no edge, so it resets only at its first clock edge
    #(0.2);
    rst_n = 0;
    audio_rst_n = 0;
    repeat (2) @(posedge clk);
    @(posedge audio_clk);
    #(DRIVE_DELAY);
    checking = 1;
    repeat (2) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1;
    audio_rst_n = 1;
    core_release_cycle = cycle;
    started = 1;
    @(posedge clk);
    #(DRIVE_DELAY);

    index = 0;
    forever begin
      line = stimulus[index];
      op = line[287:280];
      arg = line[279:256];
      if (verbose)
        $display("%0d op %h %h %h", cycle, op, arg, line[139:0]);
      case (op)
        8'h00: break;
        8'h01: drive_beat(line[255:0], arg[3], arg[2], arg[1:0]);
        8'h02: begin
          repeat (int'(arg)) @(posedge clk);
          #(DRIVE_DELAY);
        end
        8'h03: begin
          wait_settled(int'(arg));
          #(DRIVE_DELAY);
        end
        8'h04: drive_frame(index);
        8'h06: push_return(int'(arg[1:0]), int'(arg[15:4]), arg[2], arg[16], int'(arg[18:17]));
        8'h07: begin
          push_return(int'(arg[1:0]), 8);
          if (arg[2]) begin
            drive_command(int'(arg[1:0]), 8'h02);
            end_cycle = cycle;
          end else begin
            @(posedge clk);
            #(DRIVE_DELAY);
          end
          drive_command(int'(arg[1:0]), 8'h01);
          if (!(edge_in_valid && edge_in_dest == arg[1:0] && edge_in_beat == 0))
            fail("initial return not presented in the cycle of its start");
          if (arg[2] && cycle != end_cycle + 1)
            fail("start not taken in the cycle after its end");
        end
        8'h08: return_length[arg[1:0]].push_back(int'(arg[23:4]));
        8'h09: begin
          mode_toggle_state = arg[0];
          mode_toggle_transcript = arg[1];
          mode_hold_state = arg[2];
          mode_block_transcript = arg[3];
          mode_stall_ends = arg[4];
          stall_hypothesis_cycles = int'(arg[15:8]);
          stall_gather_cycles = 8 * int'(arg[23:16]);
        end
        8'h0A: begin
          while (!state_out_tvalid)
            @(posedge clk);
          #(DRIVE_DELAY);
        end
        8'h0B: begin
          while (return_beat[arg[1:0]] < int'(arg[15:4])) begin
            @(posedge clk);
            #(CHECK_DELAY);
          end
          #(DRIVE_DELAY);
        end
        8'h0C: begin
          if (return_beat[arg[1:0]] == 0)
            fail($sformatf("return of stream %0d no longer in flight", arg[1:0]));
        end
        8'h0D: begin
          if (audio_rst_n)
            fail("audio reset already released");
        end
        8'h0E: watchdog_cycles = int'(arg);
        8'h10: begin
          while (returns_done[arg[1:0]] < int'(arg[15:4]) || cycle < return_done_cycle[arg[1:0]] + int'(arg[23:16])) begin
            @(posedge clk);
            #(CHECK_DELAY);
          end
          #(DRIVE_DELAY);
        end
        8'h11: reset_in_mode(arg[0]);
        default: ;
      endcase
      index++;
    end

    // drain
    drained = 0;
    while (drained < 20000) begin
      @(posedge clk);
      drained++;
      if (gather_expected[gather_head][63:56] == 8'hFF && return_data.size() == 0 && words_outstanding() == 0)
        break;
    end
    repeat (400) @(posedge clk);
    finished = 1;

    if (gather_expected[gather_head][63:56] != 8'hFF)
      fail($sformatf("gather row %0d never sent", gather_head));
    lost = 0;
    for (int s = 0; s < 4; s++) begin
      while (ordered_words[s].size() != 0 && (ordered_phase[s][0] < 8'(phase) || ordered_epoch[s][0] < 8'(audio_epoch))) begin
        void'(ordered_words[s].pop_front());
        void'(ordered_phase[s].pop_front());
        void'(ordered_epoch[s].pop_front());
        lost++;
      end
      if (ordered_words[s].size() != 0)
        fail($sformatf("stream %0d: %0d transcript words missing, next %h", s, ordered_words[s].size(), ordered_words[s][0]));
      for (int k = 0; k < error_words[s].size(); k++)
        if (error_phase[s][k] < 8'(phase) || error_epoch[s][k] < 8'(audio_epoch))
          lost++;
        else
          fail($sformatf("stream %0d: error word %h missing", s, error_words[s][k]));
    end
    $display("checked %0d state beats and %0d transcript words; %0d words lost to resets", gathers_checked, words_taken,
             lost + words_skipped);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE score_accept_pct %0.2f", valid_cycles != 0 ? 100.0 * accepted_beats / valid_cycles : 0.0);
      $display("FIGURE turnaround_cycles %0d", worst_turnaround);
      if (valid_cycles == 0 || accepted_beats != valid_cycles)
        fail("score port did not accept a beat in every cycle");
      if (worst_turnaround > TURNAROUND_LIMIT)
        fail($sformatf("turnaround %0d cycles over %0d", worst_turnaround, TURNAROUND_LIMIT));
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish(0);
  end

endmodule
