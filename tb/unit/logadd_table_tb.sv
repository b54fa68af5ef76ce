// Unit testbench of logadd_table, every index against round(1024*ln(1+exp(-i/8)))
`timescale 1ns/1ps

module logadd_table_tb;

  logic [7:0] index = 0;
  wire  [9:0] value;
  int         failures = 0;

  logadd_table dut (.index(index), .value(value));

  function automatic int expected(int i);
    if (i >= 64)
      return 0;
    return int'($floor(1024.0 * $ln(1.0 + $exp(-i / 8.0)) + 0.5));
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) begin
      index = 8'(i);
      #1;
      if (int'(value) != expected(i)) begin
        failures++;
        $display("index %0d: got %0d, expected %0d", i, value, expected(i));
      end
    end

    if (expected(0) != 710)
      failures++;

    if (failures == 0)
      $display("UNIT PASS logadd_table");
    else
      $display("UNIT FAIL logadd_table %0d failures", failures);
    $finish;
  end

endmodule
