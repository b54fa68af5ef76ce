// Shift-mode bench for the scan chains of a beam_search_decoder netlist, read by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;

    reg clk = 1'b0;
    reg audio_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    integer cycles;
    integer cycle;
    reg [31:0] state;

    // Shift mode, with both resets held inactive
    beam_search_decoder dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .audio_clk        (audio_clk),
        .audio_rst_n      (1'b1),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .score_tvalid     (1'b0),
        .score_tready     (),
        .score_tdata      (256'd0),
        .score_tdest      (2'd0),
        .score_tuser      (1'b0),
        .score_tlast      (1'b0),
        .state_out_tvalid (),
        .state_out_tready (1'b0),
        .state_out_tdata  (),
        .state_out_tdest  (),
        .state_out_tuser  (),
        .state_out_tlast  (),
        .state_in_tvalid  (1'b0),
        .state_in_tready  (),
        .state_in_tdata   (256'd0),
        .state_in_tdest   (2'd0),
        .state_in_tlast   (1'b0),
        .transcript_valid (),
        .transcript_ready (1'b0),
        .transcript_data  ()
    );

    // Both clocks at the 10 ns shift period. The audio clock lags by a
    // quarter period, so that a chain crossing domains sees the same
    // ordering as two unrelated clocks would give it.
    always #5 clk = ~clk;

    initial begin
        #2.5;
        forever #5 audio_clk = ~audio_clk;
    end

    // Xorshift pattern, one bit per chain and cycle
    function [31:0] next_state(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            next_state = mixed ^ (mixed << 5);
        end
    endfunction

    // Each cycle: drive the next bits 1 ns after the falling edge, then sample
    // scan_out 1 ns ahead of the clk edge that takes them in (audio_clk takes
    // them 2.5 ns later), so that a chain of n flops shows its input n cycles
    // late.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2000;
        if (!$value$plusargs("seed=%h", state))
            state = 32'h1d872b41;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #1;
            state = next_state(state);
            scan_in = state[15:0];
            #3;
            $display("S %0d %b %b", cycle, scan_in, scan_out);
            @(negedge clk);
        end
        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
