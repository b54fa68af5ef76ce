// Unit testbench of lane_array: random frames against a sorted-insertion reference
`timescale 1ns/1ps

module lane_array_tb;

`include "bsd_params.vh"

  localparam int FRAMES = 400;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         beat_valid = 0;
  logic         beat_first = 0;
  logic         beat_last = 0;
  logic [5:0]   beat_index = 0;
  logic [2:0]   beat_hyp = 0;
  logic [255:0] logprob = '0;
  logic [319:0] parent_score = '0;
  logic [15:0]  insert = '0;
  logic [15:0]  dup = '0;
  logic [47:0]  dup_hyp = '0;
  wire          snap_valid;
  wire [16*BEAM*30-1:0] snap_entry;
  wire [16*BEAM-1:0]    snap_full;

  lane_array dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_last(beat_last),
    .beat_index(beat_index), .beat_hyp(beat_hyp), .logprob(logprob),
    .parent_score(parent_score), .insert(insert), .dup(dup), .dup_hyp(dup_hyp),
    .snap_valid(snap_valid), .snap_entry(snap_entry), .snap_full(snap_full)
  );

  always #0.625 clk = ~clk;

  // reference
  typedef struct {
    int score;
    int beat;
    int tag;
  } entry_t;

  int table_value [64];
  entry_t expected [$][16][$];
  int failures = 0;
  int snapshots = 0;
  int checked_entries = 0;
  int duplicates_seen = 0;
  bit entry_used [65];
  int ties_seen = 0;

  function automatic int sat(input longint value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return int'(value);
  endfunction

  function automatic int log_add(input int a, input int b);
    int d;
    int index;
    int larger;
    d = (a > b) ? a - b : b - a;
    index = d >> 7;
    larger = (a > b) ? a : b;
    entry_used[(index < 64) ? index : 64] = 1;
    return sat(longint'(larger) + longint'((index < 64) ? table_value[index] : 0));
  endfunction

  function automatic bit place(ref entry_t list [$], input entry_t item);
    int position;
    bit tie;
    position = list.size();
    for (int k = 0; k < list.size(); k++) begin
      if (item.score > list[k].score) begin
        position = k;
        break;
      end
    end
    tie = position > 0 && list[position - 1].score == item.score;
    list.insert(position, item);
    if (list.size() > BEAM)
      void'(list.pop_back());
    return tie;
  endfunction

  // random log-probability, narrow enough to give many equal scores
  function automatic logic [15:0] random_logprob();
    case ($urandom % 8)
      0: return 16'h8000;
      1: return 16'h7fff;
      2, 3: return 16'(-($urandom % 16) * 64);
      default: return 16'(-($urandom % 20000));
    endcase
  endfunction

  // log-probability that puts a duplicate's two paths a random table entry apart
  function automatic logic [15:0] entry_logprob(input int other);
    int distance;
    distance = 128 * int'($urandom % 65) + int'($urandom % 128);
    return 16'(($urandom % 2) ? other + distance : other - distance);
  endfunction

  function automatic int random_score();
    case ($urandom % 10)
      0: return -524288;
      1: return 524287 - ($urandom % 4);
      2: return 0;
      default: return -int'($urandom % 200000);
    endcase
  endfunction

  task automatic run_frame(input bit complete);
    int n;
    int scores [BEAM];
    int blank_value [BEAM];
    bit linked [BEAM];
    int link_a [BEAM];
    int link_label [BEAM];
    bit masked [BEAM];
    int beats;
    entry_t lists [16][$];
    entry_t item;
    logic [15:0] value;
    bit sweep;
    int common_score;

    // In a sweep frame every hypothesis has one score, every candidate that
    // can link does, and the blanks and duplicates score above the rest, so
    // the snapshot shows duplicates at each entry of the log-add table.
    // Random scores seldom put two paths within 8,192 of each other.
    sweep = ($urandom % 2 == 0);
    common_score = -int'($urandom % 100000);
    n = 1 + ($urandom % BEAM);
    for (int h = 0; h < BEAM; h++) begin
      scores[h] = sweep ? common_score : random_score();
      masked[h] = (h != 0) && (h < n) && ($urandom % 8 == 0);
      linked[h] = 0;
    end
    for (int b = 1; b < n; b++) begin
      if (sweep || $urandom % 3 == 0) begin
        link_a[b] = $urandom % n;
        if (link_a[b] != b && !masked[b] && !masked[link_a[b]]) begin
          linked[b] = 1;
          link_label[b] = $urandom % 1024;
        end
      end
    end
    // two links must not land on one candidate
    for (int b = 1; b < n; b++)
      for (int c = 1; c < b; c++)
        if (linked[b] && linked[c] && link_a[b] == link_a[c] && link_label[b] == link_label[c])
          linked[b] = 0;

    beats = 1 + 64 * n;
    if (!complete)
      beats = 1 + ($urandom % (64 * n));
    for (int beat = 0; beat < beats; beat++) begin
      int hyp;
      int k;
      hyp = (beat == 0) ? 0 : (beat - 1) / 64;
      k = (beat == 0) ? 0 : (beat - 1) % 64;
      beat_valid <= 1;
      beat_first <= (beat == 0);
      beat_last <= complete && (beat == beats - 1);
      beat_index <= 6'(k);
      beat_hyp <= 3'(hyp);
      for (int lane = 0; lane < 16; lane++) begin
        value = random_logprob();
        if (sweep)
          value = (beat == 0) ? 16'(8000 + int'($urandom % 4000)) : 16'(-int'($urandom % 20000));
        logprob[16*lane +: 16] <= value;
        insert[lane] <= 0;
        dup[lane] <= 0;
        dup_hyp[3*lane +: 3] <= 3'($urandom);
        if (beat == 0) begin
          parent_score[20*lane +: 20] <= (lane < BEAM) ? 20'(scores[lane]) : 20'($urandom);
          if (lane < BEAM)
            blank_value[lane] = sat(longint'(scores[lane]) + longint'(signed'(value)));
          if (lane < n && !linked[lane] && !masked[lane]) begin
            insert[lane] <= 1;
            item.score = blank_value[lane];
            item.beat = 0;
            item.tag = lane * 2 + 1;
            ties_seen += int'(place(lists[lane], item));
          end
        end else begin
          if (sweep)
            for (int b = 0; b < n; b++)
              if (linked[b] && link_a[b] == hyp && link_label[b] == 16 * k + lane) begin
                value = entry_logprob(blank_value[b] - scores[hyp]);
                logprob[16*lane +: 16] <= value;
              end
          parent_score[20*lane +: 20] <= 20'(scores[hyp]);
          item.score = sat(longint'(scores[hyp]) + longint'(signed'(value)));
          item.beat = k;
          item.tag = hyp * 2;
          if (!masked[hyp])
            insert[lane] <= 1;
          for (int b = 0; b < n; b++) begin
            if (linked[b] && link_a[b] == hyp && link_label[b] == 16 * k + lane) begin
              dup[lane] <= 1;
              dup_hyp[3*lane +: 3] <= 3'(b);
              item.score = log_add(item.score, blank_value[b]);
              item.tag = b * 2 + 1;
              duplicates_seen++;
            end
          end
          if (!masked[hyp] || item.tag % 2 == 1)
            ties_seen += int'(place(lists[lane], item));
        end
      end
      @(posedge clk);
      if ($urandom % 16 == 0 && beat != beats - 1) begin
        beat_valid <= 0;
        beat_first <= 0;
        beat_last <= 0;
        repeat ($urandom % 3) @(posedge clk);
      end
    end
    beat_valid <= 0;
    beat_first <= 0;
    beat_last <= 0;
    if (complete)
      expected.push_back(lists);
  endtask

  // snapshot check
  always @(posedge clk) begin
    if (rst_n && snap_valid) begin
      entry_t lists [16][$];
      if (expected.size() == 0) begin
        $display("LANE FAIL snapshot without a frame");
        failures++;
      end else begin
        lists = expected[0];
        void'(expected.pop_front());
        snapshots++;
        for (int lane = 0; lane < 16; lane++) begin
          for (int slot = 0; slot < BEAM; slot++) begin
            logic [29:0] got;
            bit full;
            got = snap_entry[(lane*BEAM + slot)*30 +: 30];
            full = snap_full[lane*BEAM + slot];
            if (slot < lists[lane].size()) begin
              checked_entries++;
              if (full !== 1'b1 || $isunknown(got) || int'(signed'(got[29:10])) != lists[lane][slot].score
                  || int'(got[9:4]) != lists[lane][slot].beat || int'(got[3:0]) != lists[lane][slot].tag) begin
                failures++;
                if (failures < 20)
                  $display("LANE FAIL snapshot %0d lane %0d slot %0d: got %b/%0d/%0d/%0d expected %0d/%0d/%0d",
                           snapshots, lane, slot, full, int'(signed'(got[29:10])), got[9:4], got[3:0],
                           lists[lane][slot].score, lists[lane][slot].beat, lists[lane][slot].tag);
              end
            end else if (full !== 1'b0) begin
              failures++;
              if (failures < 20)
                $display("LANE FAIL snapshot %0d lane %0d slot %0d marked full", snapshots, lane, slot);
            end
          end
        end
      end
    end
  end

  // the snapshot bank moves only at a rising edge of clk
  realtime rise_time = 0.0;
  always @(posedge clk)
    rise_time = $realtime;

  always @(snap_entry, snap_full) begin
    if ($realtime != rise_time) begin
      failures++;
      if (failures < 20)
        $display("LANE FAIL snapshot bank changed away from a rising edge of clk at %0t", $realtime);
    end
  end

  initial begin
    for (int i = 0; i < 64; i++)
      table_value[i] = int'($floor(1024.0 * $ln(1.0 + $exp(-i / 8.0)) + 0.5));
    repeat (3) @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      run_frame($urandom % 10 != 0);
      if ($urandom % 2 == 0)
        repeat ($urandom % 4) @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (expected.size() != 0) begin
      $display("LANE FAIL %0d snapshots missing", expected.size());
      failures++;
    end
    for (int i = 0; i < 65; i++)
      if (!entry_used[i]) begin
        $display("LANE FAIL no duplicate used log-add entry %0d", i);
        failures++;
      end
    $display("lane_array: %0d snapshots, %0d entries checked, %0d duplicates, %0d equal-score inserts",
             snapshots, checked_entries, duplicates_seen, ties_seen);
    if (failures == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL %0d failures", failures);
    $finish;
  end

endmodule
