// Self-checking top-level testbench of the beam search decoder
`timescale 1ns/1ps

module bsd_tb;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int GATHER_DEPTH = 4096;
  localparam int WORD_DEPTH = 1024;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam real AUDIO_PERIOD = 5.086;
  localparam real DRIVE_DELAY = 0.1;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         audio_clk = 0;
  logic         audio_rst_n = 0;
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
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // vectors
  logic [287:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [63:0]  gather_expected [0:GATHER_DEPTH-1];
  logic [47:0]  word_expected [0:WORD_DEPTH-1];
  string        test_name;
  real          period_ns = 1.25;

  // bookkeeping
  int    failures = 0;
  int    cycle = 0;
  int    phase = 0;
  int    gather_head = 0;
  int    gather_beat = 0;
  int    return_count [4];
  int    accepted_beats = 0;
  int    valid_cycles = 0;
  int    worst_turnaround = 0;
  int    frame_last_cycle [$];
  int    ready_seen = 0;
  int    core_reset_cycle = 0;
  bit    mode_toggle_state = 0;
  bit    mode_toggle_transcript = 0;
  bit    mode_hold_state = 0;
  bit    finished = 0;
  bit    started = 0;
  bit    gather_open = 0;
  bit    gap_allowed [4];
  logic [31:0] ordered_words [4][$];
  logic [31:0] error_words [4][$];
  logic [7:0]  ordered_phase [4][$];
  logic [7:0]  error_phase [4][$];
  logic [255:0] return_data [$];
  logic [3:0]   return_control [$];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s at cycle %0d", message, cycle);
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES && !finished) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset and handshake checks
  always @(posedge clk) begin
    if (!rst_n) begin
      if (score_tready)
        fail("score_tready high in reset");
      if (state_out_tvalid)
        fail("state_out_tvalid high in reset");
      if (state_in_tready)
        fail("state_in_tready high in reset");
    end else if (ready_seen != 0) begin
      if (!score_tready)
        fail("score_tready low out of reset");
    end else if (score_tready) begin
      ready_seen <= 1;
    end else if (cycle - core_reset_cycle > 16) begin
      fail("score_tready not raised after reset");
    end
    if (rst_n && score_tvalid) begin
      valid_cycles <= valid_cycles + 1;
      if (score_tready)
        accepted_beats <= accepted_beats + 1;
    end
  end

  always @(posedge audio_clk) begin
    if (!audio_rst_n && transcript_valid)
      fail("transcript_valid high in audio reset");
  end

  always @(negedge rst_n) begin
    if (started) begin
      phase = phase + 1;
      gather_open = 0;
      ready_seen = 0;
      for (int s = 0; s < 4; s++)
        return_count[s] = 0;
      return_data.delete();
      return_control.delete();
      frame_last_cycle.delete();
      gather_beat = 0;
      while (gather_expected[gather_head][63:56] != 8'hFF && gather_expected[gather_head][63:56] < 8'(phase))
        gather_head++;
    end
  end

  always @(negedge audio_rst_n) begin
    for (int s = 0; s < 4; s++)
      gap_allowed[s] = 1;
  end

  // gather monitor and NPU return queue
  always @(posedge clk) begin
    logic [63:0] entry;
    logic [255:0] data;
    int stream;
    if (rst_n && state_out_tvalid && !gather_open && frame_last_cycle.size() > 0) begin
      if (cycle - frame_last_cycle[0] > worst_turnaround)
        worst_turnaround = cycle - frame_last_cycle[0];
      void'(frame_last_cycle.pop_front());
    end
    if (rst_n && state_out_tvalid)
      gather_open = 1;
    if (rst_n && state_out_tvalid && state_out_tready) begin
      entry = gather_expected[gather_head];
      stream = int'(entry[49:48]);
      if (entry[63:56] == 8'hFF) begin
        fail("unexpected state_out beat");
      end else begin
        data = state_word(stream, int'(entry[27:16]), int'(entry[7:0]), gather_beat % 8);
        if (state_out_tdata !== data || state_out_tdest !== 2'(stream) || state_out_tuser !== entry[45:32]
            || state_out_tlast !== (gather_beat == 63))
          fail($sformatf("state_out beat %0d of entry %0d: got %h/%0d/%h/%b", gather_beat, gather_head,
                         state_out_tdata[31:0], state_out_tdest, state_out_tuser, state_out_tlast));
        if (gather_beat % 8 == 7)
          gather_head++;
        if (gather_beat == 63) begin
          for (int k = 0; k < 64; k++) begin
            return_data.push_back(state_word(stream, return_count[stream], k / 8, k % 8));
            return_control.push_back({k == 63, 1'b0, 2'(stream)});
          end
          return_count[stream]++;
          gather_beat = 0;
          gather_open = 0;
        end else begin
          gather_beat++;
        end
      end
    end
  end

  // return driver
  always @(posedge clk) begin
    if (!rst_n) begin
      state_in_tvalid <= #(DRIVE_DELAY) 0;
    end else begin
      if (state_in_tvalid && state_in_tready) begin
        void'(return_data.pop_front());
        void'(return_control.pop_front());
      end
      if (return_data.size() > 0) begin
        state_in_tvalid <= #(DRIVE_DELAY) 1;
        state_in_tdata <= #(DRIVE_DELAY) return_data[0];
        state_in_tlast <= #(DRIVE_DELAY) return_control[0][3];
        state_in_tdest <= #(DRIVE_DELAY) return_control[0][1:0];
      end else begin
        state_in_tvalid <= #(DRIVE_DELAY) 0;
      end
    end
  end

  // ready patterns
  always @(posedge clk) begin
    if (mode_hold_state)
      state_out_tready <= #(DRIVE_DELAY) 0;
    else if (mode_toggle_state)
      state_out_tready <= #(DRIVE_DELAY) (($urandom % 3) != 0);
    else
      state_out_tready <= #(DRIVE_DELAY) 1;
  end

  always @(posedge audio_clk) begin
    if (mode_toggle_transcript)
      transcript_ready <= #(DRIVE_DELAY) (($urandom % 2) != 0);
    else
      transcript_ready <= #(DRIVE_DELAY) 1;
  end

  // transcript monitor
  task automatic take_word(input logic [31:0] word);
    int stream;
    bit error_kind;
    stream = int'(word[29:28]);
    error_kind = (word[31:30] == 2'b10);
    forever begin
      if (error_kind ? error_words[stream].size() == 0 : ordered_words[stream].size() == 0) begin
        fail($sformatf("unexpected transcript word %h", word));
        return;
      end
      if ((error_kind ? error_words[stream][0] : ordered_words[stream][0]) === word) begin
        if (error_kind) begin
          void'(error_words[stream].pop_front());
          void'(error_phase[stream].pop_front());
        end else begin
          void'(ordered_words[stream].pop_front());
          void'(ordered_phase[stream].pop_front());
        end
        return;
      end
      if ((error_kind ? error_phase[stream][0] : ordered_phase[stream][0]) < 8'(phase) || gap_allowed[stream]) begin
        if (error_kind) begin
          void'(error_words[stream].pop_front());
          void'(error_phase[stream].pop_front());
        end else begin
          void'(ordered_words[stream].pop_front());
          void'(ordered_phase[stream].pop_front());
        end
      end else begin
        fail($sformatf("transcript word %h, expected %h", word,
                       error_kind ? error_words[stream][0] : ordered_words[stream][0]));
        return;
      end
    end
  endtask

  always @(posedge audio_clk) begin
    if (audio_rst_n && transcript_valid && transcript_ready) begin
      take_word(transcript_data);
      gap_allowed[transcript_data[29:28]] = 0;
    end
  end

  // score driver
  task automatic drive_beat(input logic [255:0] data, input bit last, input bit user, input logic [1:0] dest);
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

  task automatic drive_frame(inout int index);
    logic [287:0] line;
    logic [31:0] x;
    logic [15:0] base;
    logic [15:0] mask;
    int count;
    int first;
    int last;
    logic [255:0] data;
    line = stimulus[index];
    x = line[31:0];
    base = line[47:32];
    mask = line[63:48];
    count = int'(line[79:64]);
    first = index + 1;
    last = first;
    while (stimulus[last][287:280] == 8'h05)
      last++;
    for (int beat = 0; beat < count; beat++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (line[31:0] != 0) begin
          x = xorshift(x);
          data[16*lane +: 16] = base - (x[15:0] & mask);
        end else begin
          data[16*lane +: 16] = base;
        end
      end
      for (int k = first; k < last; k++)
        if (int'(stimulus[k][269:260]) == beat)
          data[16*int'(stimulus[k][259:256]) +: 16] = stimulus[k][15:0];
      drive_beat(data, line[80] && beat == count - 1, 0, line[257:256]);
    end
    if (line[264])
      frame_last_cycle.push_back(cycle - 1);
    index = last - 1;
  endtask

  task automatic wait_settled(input int cycles);
    int quiet = 0;
    int waited = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      waited++;
      if (state_out_tvalid || return_data.size() > 0 || state_in_tvalid)
        quiet = 0;
      else
        quiet++;
      if (waited > 50000) begin
        fail("settle timeout");
        return;
      end
    end
  endtask

  task automatic load_expectations();
    int k;
    for (int s = 0; s < 4; s++) begin
      ordered_words[s].delete();
      error_words[s].delete();
      gap_allowed[s] = 0;
      return_count[s] = 0;
    end
    k = 0;
    while (word_expected[k][47:40] != 8'hFF) begin
      if (word_expected[k][39:32] != 0) begin
        error_words[word_expected[k][29:28]].push_back(word_expected[k][31:0]);
        error_phase[word_expected[k][29:28]].push_back(word_expected[k][47:40]);
      end else begin
        ordered_words[word_expected[k][29:28]].push_back(word_expected[k][31:0]);
        ordered_phase[word_expected[k][29:28]].push_back(word_expected[k][47:40]);
      end
      k++;
    end
  endtask

  // sequence
  initial begin
    logic [287:0] line;
    logic [7:0] op;
    int index;
    int drained;
    string folder;
    #0;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "gather.hex"}, gather_expected);
    $readmemh({folder, "transcript.hex"}, word_expected);
    load_expectations();
    started = 1;

    // first reset, released away from the edges
    repeat (4) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1;
    audio_rst_n = 1;
    core_reset_cycle = cycle;
    @(posedge clk);
    #(DRIVE_DELAY);

    index = 0;
    forever begin
      line = stimulus[index];
      op = line[287:280];
      case (op)
        8'h00: break;
        8'h01: drive_beat(line[255:0], line[259], line[258], line[257:256]);
        8'h02: repeat (int'(line[279:256])) @(posedge clk);
        8'h03: wait_settled(int'(line[279:256]));
        8'h04: drive_frame(index);
        8'h06: begin
          for (int k = 0; k < int'(line[271:260]); k++) begin
            return_data.push_back(state_word(int'(line[257:256]), return_count[line[257:256]], k / 8, k % 8));
            return_control.push_back({k == int'(line[271:260]) - 1, 1'b0, line[257:256]});
          end
          return_count[line[257:256]]++;
        end
        8'h07: begin
          score_tvalid <= 1;
          score_tuser <= 0;
          @(posedge clk);
          #(period_ns * 0.45);
          rst_n = 0;
          repeat (int'(line[279:256])) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1;
          core_reset_cycle = cycle;
          score_tvalid <= 0;
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        8'h08: begin
          @(posedge audio_clk);
          #(AUDIO_PERIOD * 0.4);
          audio_rst_n = 0;
          repeat (int'(line[279:256])) @(posedge audio_clk);
          #(AUDIO_PERIOD * 0.3);
          audio_rst_n = 1;
          @(posedge clk);
          #(DRIVE_DELAY);
        end
        8'h09: begin
          mode_toggle_state = line[256];
          mode_toggle_transcript = line[257];
          mode_hold_state = line[258];
        end
        8'h0A: begin
          while (!state_out_tvalid)
            @(posedge clk);
          #(DRIVE_DELAY);
        end
        default: ;
      endcase
      index++;
    end

    // drain
    drained = 0;
    while (drained < 20000) begin
      @(posedge clk);
      drained++;
      if (gather_expected[gather_head][63:56] == 8'hFF && return_data.size() == 0) begin
        automatic bit empty = 1;
        for (int s = 0; s < 4; s++)
          if (ordered_words[s].size() != 0 || error_words[s].size() != 0)
            empty = 0;
        if (empty)
          break;
      end
    end
    repeat (400) @(posedge clk);
    finished = 1;
    if (gather_expected[gather_head][63:56] != 8'hFF)
      fail($sformatf("gather entry %0d never sent", gather_head));
    for (int s = 0; s < 4; s++) begin
      if (ordered_words[s].size() != 0)
        fail($sformatf("stream %0d: %0d transcript words missing, next %h", s, ordered_words[s].size(), ordered_words[s][0]));
      if (error_words[s].size() != 0)
        fail($sformatf("stream %0d: %0d error words missing, next %h", s, error_words[s].size(), error_words[s][0]));
    end
    if (test_name == "workload") begin
      $display("FIGURE score_accept_pct %0.2f", valid_cycles != 0 ? 100.0 * accepted_beats / valid_cycles : 0.0);
      $display("FIGURE turnaround_cycles %0d", worst_turnaround);
      if (worst_turnaround > 30)
        fail("turnaround over 30 cycles");
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
