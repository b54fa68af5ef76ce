// Unit testbench of beam_merge: random snapshots against a reference of the merge
`timescale 1ns/1ps

module beam_merge_tb;

`include "bsd_params.vh"

  localparam int FRAMES = 1200;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         frame_valid = 0;
  logic [1:0]   frame_stream = 0;
  logic         frame_first = 0;
  logic [15:0]  frame_index = 0;
  logic         snap_valid = 0;
  logic [16*BEAM*30-1:0] snap_entry = '0;
  logic [16*BEAM-1:0]    snap_full = '0;
  logic         return_done_valid = 0;
  logic [1:0]   return_done_stream = 0;
  wire          winner_valid;
  wire  [1:0]   winner_stream;
  wire  [2:0]   winner_index;
  wire  [2:0]   winner_parent;
  wire          winner_blank;
  wire  [9:0]   winner_label;
  wire          winner_last;
  wire          bp_valid;
  wire  [1:0]   bp_stream;
  wire  [15:0]  bp_frame;
  wire  [127:0] bp_word;
  wire          update_valid;
  wire  [1:0]   update_stream;
  wire  [159:0] update_scores;
  wire  [7:0]   update_link_valid;
  wire  [23:0]  update_link_parent;
  wire  [79:0]  update_link_label;
  wire  [7:0]   update_mask;

  beam_merge dut (.*);

  always #0.625 clk = ~clk;

  // reference state of every stream
  typedef struct packed {
    logic [31:0] hash;
    logic [31:0] prefix;
    logic [15:0] length;
    logic [9:0]  last;
    logic [8:0]  ancestors;
  } record_t;

  record_t records [4][BEAM];
  record_t next_records [BEAM];
  logic [13:0] expected_field [BEAM];
  logic [19:0] expected_score [BEAM];
  logic [7:0]  expected_mask;
  logic [7:0]  expected_link_valid;
  logic [2:0]  expected_link_parent [BEAM];
  logic [9:0]  expected_link_label [BEAM];
  logic [1:0]  expected_stream;
  logic [15:0] expected_frame;
  int failures = 0;
  int winners_seen = 0;
  int updates_seen = 0;
  int links_seen = 0;
  int masks_seen = 0;
  int masked_links = 0;
  int prunes_seen = 0;

  function automatic logic [31:0] hash_step(input logic [31:0] h, input logic [9:0] label);
    for (int k = 0; k < 10; k++)
      h = (h >> 1) ^ (((h[0] ^ label[k]) != 0) ? 32'hEDB88320 : 32'd0);
    return h;
  endfunction

  function automatic logic [19:0] sat_difference(input logic [19:0] a, input logic [19:0] b);
    int value;
    value = int'(signed'(a)) - int'(signed'(b));
    if (value < -524288)
      value = -524288;
    return 20'(value);
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures < 20)
        $display("MERGE FAIL %s at %0t", message, $time);
    end
  endtask

  // one merge: random snapshot, reference result, then the expected outputs are compared as they come
  task automatic run_merge(input int stream, input int frame, input bit first);
    int count [16];
    logic [29:0] entry;
    int order_score [$];
    int order_lane [$];
    int order_slot [$];
    int picked_lane [BEAM];
    int picked_slot [BEAM];
    logic [29:0] picked [BEAM];
    bit prune;
    bit shift;
    logic [2:0] anchor;
    logic [2:0] parent_ancestor [BEAM];
    int last_score;
    bit lineage;

    // Most merges keep one parent per lane and take the heads of the first BEAM lanes, so that lines of
    // descent survive 96 frames and the pruning mask has work.
    lineage = $urandom % 100 != 0;

    for (int lane = 0; lane < 16; lane++) begin
      count[lane] = ($urandom % 6 == 0) ? int'($urandom % (BEAM + 1)) : BEAM;
      last_score = 0;
      for (int slot = 0; slot < BEAM; slot++) begin
        if (slot == 0)
          last_score = (lineage && lane < BEAM) ? -int'($urandom % 50) : -int'(100 + $urandom % 3000);
        else if (slot == 1 && lineage && lane < BEAM)
          last_score = -int'(3200 + $urandom % 100);
        else if ($urandom % 3 != 0)
          last_score = last_score - int'($urandom % 400);
        entry[29:10] = 20'(last_score);
        entry[9:4] = 6'($urandom % 4);
        entry[3:1] = first ? 3'd0 : (lineage ? 3'(lane % BEAM) : 3'($urandom % BEAM));
        entry[0] = ($urandom % 4 == 0);
        snap_entry[30*(BEAM*lane + slot) +: 30] = entry;
        snap_full[BEAM*lane + slot] = slot < count[lane];
      end
    end

    // candidates in rank order: score, then lane, then slot
    for (int k = 0; k < BEAM; k++) begin
      int best_lane;
      int best_slot;
      int best;
      best_lane = -1;
      best = 0;
      for (int lane = 0; lane < 16; lane++) begin
        for (int slot = 0; slot < BEAM; slot++) begin
          bit taken;
          int score;
          taken = 0;
          for (int m = 0; m < k; m++)
            if (picked_lane[m] == lane && picked_slot[m] == slot)
              taken = 1;
          if (!snap_full[BEAM*lane + slot] || taken)
            continue;
          score = int'(signed'(snap_entry[30*(BEAM*lane + slot) + 10 +: 20]));
          if (best_lane < 0 || score > best) begin
            best = score;
            best_lane = lane;
            best_slot = slot;
          end
          break;
        end
      end
      picked_lane[k] = best_lane;
      picked_slot[k] = best_slot;
      picked[k] = snap_entry[30*(BEAM*best_lane + best_slot) +: 30];
    end

    prune = (frame % 32 == 31) && frame >= 127;
    shift = (frame % 32 == 31);
    for (int j = 0; j < BEAM; j++) begin
      record_t parent;
      logic [9:0] label;
      bit blank;
      blank = picked[j][0];
      label = blank ? 10'd0 : {picked[j][9:4], 4'(picked_lane[j])};
      if (first) begin
        parent.hash = 32'hFFFFFFFF;
        parent.prefix = 32'hFFFFFFFF;
        parent.length = 0;
        parent.last = 0;
        parent.ancestors = 0;
      end else begin
        parent = records[stream][picked[j][3:1]];
      end
      expected_field[j] = {picked[j][3:1], blank, label};
      expected_score[j] = sat_difference(picked[j][29:10], picked[0][29:10]);
      next_records[j].hash = blank ? parent.hash : hash_step(parent.hash, label);
      next_records[j].prefix = blank ? parent.prefix : parent.hash;
      next_records[j].length = blank ? parent.length : parent.length + 1;
      next_records[j].last = blank ? parent.last : label;
      next_records[j].ancestors = shift ? {3'(j), parent.ancestors[8:3]} : parent.ancestors;
      parent_ancestor[j] = parent.ancestors[2:0];
    end
    anchor = parent_ancestor[0];
    expected_mask = 0;
    expected_link_valid = 0;
    for (int j = 0; j < BEAM; j++)
      expected_mask[j] = prune && parent_ancestor[j] != anchor;
    for (int b = 0; b < BEAM; b++) begin
      bit found;
      found = 0;
      expected_link_parent[b] = 0;
      if (next_records[b].length >= 1) begin
        for (int a = 0; a < BEAM; a++) begin
          if (next_records[b].length == next_records[a].length + 1 && next_records[b].prefix == next_records[a].hash) begin
            found = 1;
            expected_link_parent[b] = 3'(a);
            break;
          end
        end
      end
      expected_link_label[b] = next_records[b].last;
      expected_link_valid[b] = found && !expected_mask[b] && !expected_mask[expected_link_parent[b]];
      if (found)
        links_seen++;
      if (found && !expected_link_valid[b])
        masked_links++;
    end
    if (expected_mask != 0)
      masks_seen++;
    if (prune)
      prunes_seen++;
    expected_stream = 2'(stream);
    expected_frame = 16'(frame);

    // drive the frame and its snapshot, as the lanes do
    frame_valid <= 1;
    frame_stream <= 2'(stream);
    frame_first <= first;
    frame_index <= 16'(frame);
    @(posedge clk);
    frame_valid <= 0;
    repeat (4) @(posedge clk);
    snap_valid <= 1;
    @(posedge clk);
    snap_valid <= 0;

    // winners, back-pointer word and table update
    fork
      begin
        for (int j = 0; j < BEAM; j++) begin
          do @(posedge clk); while (!winner_valid);
          check(winner_stream == expected_stream && winner_index == 3'(j) && winner_last == (j == BEAM - 1)
                && {winner_parent, winner_blank, winner_label} == expected_field[j],
                $sformatf("winner %0d of frame %0d: got %h/%0d/%0d, expected %h", j, frame,
                          {winner_parent, winner_blank, winner_label}, winner_index, winner_stream, expected_field[j]));
          winners_seen++;
        end
      end
      begin
        do @(posedge clk); while (!bp_valid);
        check(bp_stream == expected_stream && bp_frame == expected_frame && bp_word[127:124] == 4'(BEAM) && bp_word[123:112] == 0,
              $sformatf("back-pointer header of frame %0d", frame));
        for (int j = 0; j < BEAM; j++)
          check(bp_word[14*j +: 14] == expected_field[j], $sformatf("back-pointer field %0d of frame %0d", j, frame));
        for (int j = BEAM; j < 8; j++)
          check(bp_word[14*j +: 14] == 0, $sformatf("unused back-pointer field %0d of frame %0d", j, frame));
      end
      begin
        do @(posedge clk); while (!update_valid);
        updates_seen++;
        check(update_stream == expected_stream, "update stream");
        check(update_mask == expected_mask, $sformatf("mask of frame %0d: got %b expected %b", frame, update_mask, expected_mask));
        check(update_link_valid == expected_link_valid,
              $sformatf("links of frame %0d: got %b expected %b", frame, update_link_valid, expected_link_valid));
        for (int j = 0; j < BEAM; j++) begin
          check(update_scores[20*j +: 20] == expected_score[j],
                $sformatf("score %0d of frame %0d: got %0d expected %0d", j, frame,
                          int'(signed'(update_scores[20*j +: 20])), int'(signed'(expected_score[j]))));
          if (expected_link_valid[j])
            check(update_link_parent[3*j +: 3] == expected_link_parent[j] && update_link_label[10*j +: 10] == expected_link_label[j],
                  $sformatf("link %0d of frame %0d", j, frame));
        end
      end
    join

    // the stream's return ends, so its record halves swap
    repeat (24) @(posedge clk);
    return_done_valid <= 1;
    return_done_stream <= 2'(stream);
    @(posedge clk);
    return_done_valid <= 0;
    repeat ($urandom % 4) @(posedge clk);
    for (int j = 0; j < BEAM; j++)
      records[stream][j] = next_records[j];
  endtask

  int frame_count [4];

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    for (int s = 0; s < 4; s++)
      frame_count[s] = 0;
    for (int k = 0; k < FRAMES; k++) begin
      int stream;
      stream = ($urandom % 4 == 0) ? int'($urandom % 4) : 0;
      // an occasional restart
      if (frame_count[stream] > 40 && $urandom % 1000 == 0)
        frame_count[stream] = 0;
      run_merge(stream, frame_count[stream], frame_count[stream] == 0);
      frame_count[stream]++;
    end
    $display("beam_merge: %0d merges, %0d winners, %0d links found (%0d cut by the mask), %0d of %0d pruning merges with a mask",
             updates_seen, winners_seen, links_seen, masked_links, masks_seen, prunes_seen);
    if (failures == 0)
      $display("MERGE PASS");
    else
      $display("MERGE FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("MERGE FAIL watchdog");
    $finish;
  end

endmodule
