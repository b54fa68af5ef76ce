// Unit testbench of score_table: random starts, updates and resets against a copy of the table
`timescale 1ns/1ps

module score_table_tb;

  localparam int CYCLES = 20000;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         start_valid = 0;
  logic [1:0]   start_stream = 0;
  logic         update_valid = 0;
  logic [1:0]   update_stream = 0;
  logic [159:0] update_scores = '0;
  logic [7:0]   update_link_valid = '0;
  logic [23:0]  update_link_parent = '0;
  logic [79:0]  update_link_label = '0;
  logic [7:0]   update_mask = '0;
  wire  [3:0]   table_first;
  wire  [639:0] table_scores;
  wire  [31:0]  table_link_valid;
  wire  [95:0]  table_link_parent;
  wire  [319:0] table_link_label;
  wire  [31:0]  table_mask;

  score_table dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .start_valid(start_valid), .start_stream(start_stream),
    .update_valid(update_valid), .update_stream(update_stream), .update_scores(update_scores),
    .update_link_valid(update_link_valid), .update_link_parent(update_link_parent),
    .update_link_label(update_link_label), .update_mask(update_mask),
    .table_first(table_first), .table_scores(table_scores), .table_link_valid(table_link_valid),
    .table_link_parent(table_link_parent), .table_link_label(table_link_label), .table_mask(table_mask)
  );

  always #0.625 clk = ~clk;

  int failures = 0;
  int checks = 0;
  int starts = 0;
  int updates = 0;
  int resets = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("TABLE FAIL %s at %0t", message, $realtime);
  endtask

  // reference
  logic [280:0] expected [4];
  bit           reset_seen = 0;

  function automatic logic [280:0] entry(input int s);
    return {table_first[s], table_scores[160*s +: 160], table_link_valid[8*s +: 8], table_link_parent[24*s +: 24],
            table_link_label[80*s +: 80], table_mask[8*s +: 8]};
  endfunction

  always @(posedge clk) begin
    if (reset_seen) begin
      for (int s = 0; s < 4; s++) begin
        checks++;
        if (entry(s) !== expected[s])
          fail($sformatf("stream %0d holds %h, expected %h", s, entry(s), expected[s]));
      end
    end
    resets += int'(!rst_n);
    starts += int'(rst_n && start_valid);
    updates += int'(rst_n && update_valid);
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || (start_valid && start_stream == 2'(s)))
        expected[s] = {1'b1, 280'd0};
      else if (update_valid && update_stream == 2'(s))
        expected[s] = {1'b0, update_scores, update_link_valid, update_link_parent, update_link_label, update_mask};
    end
    if (!rst_n)
      reset_seen = 1;
  end

  // gated registers move only at a rising edge of clk
  realtime rise_time = 0.0;
  always @(posedge clk)
    rise_time = $realtime;

  always @(table_first, table_scores, table_link_valid, table_link_parent, table_link_label, table_mask)
    if ($realtime != rise_time)
      fail("table changed away from a rising edge of clk");

  // stimulus
  // Inputs move a little after the edge, because Verilator can let a register on a gated clock see
  // a write made at that clock's own edge. The update fields change in every cycle, so a stream
  // that loads without its enable is seen.
  localparam real DRIVE_DELAY = 0.1;

  initial begin
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = ($urandom % 1000) != 0;
      start_valid = ($urandom % 8) == 0;
      start_stream = 2'($urandom);
      update_valid = ($urandom % 3) == 0;
      update_stream = 2'($urandom);
      update_scores = {$urandom, $urandom, $urandom, $urandom, $urandom};
      update_link_valid = 8'($urandom);
      update_link_parent = 24'($urandom);
      update_link_label = 80'({$urandom, $urandom, $urandom});
      update_mask = 8'($urandom);
    end
    @(posedge clk);
    $display("score_table: %0d checks, %0d starts, %0d updates, %0d resets", checks, starts, updates, resets);
    if (failures == 0)
      $display("TABLE PASS");
    else
      $display("TABLE FAIL %0d failures", failures);
    $finish;
  end

endmodule
