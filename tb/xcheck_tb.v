// Four-state check that no control output is unknown after reset, run by scripts/xcheck.py
`timescale 1ns/1ps

module xcheck_tb;

`include "bsd_params.vh"

    localparam real CLK_PERIOD = 1.25;
    localparam real AUDIO_PERIOD = 5.086;
    localparam real DRIVE_DELAY = 0.1;
    localparam integer GATHER_BEATS = 8 * BEAM;
    localparam integer FRAME_BEATS = 65;
    localparam integer SETTLE_CYCLES = 4;
    localparam integer BAD_RETURN_BEATS = 4;
    localparam integer EXPECTED_WORDS = 3;
    localparam integer REPORT_LIMIT = 20;

    // log-probabilities in units of 2^-10 nats
    localparam [15:0] LOGPROB_BLANK = -16'sd4096;
    localparam [15:0] LOGPROB_LABEL = -16'sd512;
    localparam [15:0] LOGPROB_OTHER = -16'sd8192;
    localparam integer TRAFFIC_STREAM = 1;
    localparam integer IDLE_STREAM = 2;
    localparam integer BEST_LABEL = 5;

    // ports at their idle values
    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          audio_clk = 1'b0;
    reg          audio_rst_n = 1'b1;
    reg          score_tvalid = 1'b0;
    wire         score_tready;
    reg  [255:0] score_tdata = 256'd0;
    reg          score_tlast = 1'b0;
    reg  [1:0]   score_tdest = 2'd0;
    reg  [0:0]   score_tuser = 1'b0;
    wire         state_out_tvalid;
    reg          state_out_tready = 1'b0;
    wire [255:0] state_out_tdata;
    wire         state_out_tlast;
    wire [1:0]   state_out_tdest;
    wire [13:0]  state_out_tuser;
    reg          state_in_tvalid = 1'b0;
    wire         state_in_tready;
    reg  [255:0] state_in_tdata = 256'd0;
    reg          state_in_tlast = 1'b0;
    reg  [1:0]   state_in_tdest = 2'd0;
    wire         transcript_valid;
    reg          transcript_ready = 1'b0;
    wire [31:0]  transcript_data;
    wire [15:0]  scan_out;

    beam_search_decoder dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .audio_clk        (audio_clk),
        .audio_rst_n      (audio_rst_n),
        .score_tvalid     (score_tvalid),
        .score_tready     (score_tready),
        .score_tdata      (score_tdata),
        .score_tlast      (score_tlast),
        .score_tdest      (score_tdest),
        .score_tuser      (score_tuser),
        .state_out_tvalid (state_out_tvalid),
        .state_out_tready (state_out_tready),
        .state_out_tdata  (state_out_tdata),
        .state_out_tlast  (state_out_tlast),
        .state_out_tdest  (state_out_tdest),
        .state_out_tuser  (state_out_tuser),
        .state_in_tvalid  (state_in_tvalid),
        .state_in_tready  (state_in_tready),
        .state_in_tdata   (state_in_tdata),
        .state_in_tlast   (state_in_tlast),
        .state_in_tdest   (state_in_tdest),
        .transcript_valid (transcript_valid),
        .transcript_ready (transcript_ready),
        .transcript_data  (transcript_data),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    // clocks
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(AUDIO_PERIOD / 3.0);
        forever #(AUDIO_PERIOD / 2.0) audio_clk = ~audio_clk;
    end

    // run state
    integer window_cycles;
    integer core_cycle = 0;
    integer audio_cycle = 0;
    integer core_samples = 0;
    integer audio_samples = 0;
    integer unknown_samples = 0;
    integer gather_beats = 0;
    integer words = 0;
    reg     core_sampling = 1'b0;
    reg     audio_sampling = 1'b0;
    reg     gather_done = 1'b0;
    reg     traffic_done = 1'b0;

    task report_unknown(input [8*20-1:0] name, input value, input integer at_cycle, input [8*5-1:0] domain);
        begin
            unknown_samples = unknown_samples + 1;
            if (unknown_samples <= REPORT_LIMIT)
                $display("XCHECK FAIL %0s is %b at %0s cycle %0d (%0t)", name, value, domain, at_cycle, $realtime);
        end
    endtask

    // Outputs change only after a rising edge, so the falling edge sees the
    // value that the next rising edge will use.
    always @(negedge clk) begin
        if (core_sampling) begin
            core_samples = core_samples + 1;
            if (score_tready !== 1'b0 && score_tready !== 1'b1)
                report_unknown("score_tready", score_tready, core_cycle, "clk");
            if (state_in_tready !== 1'b0 && state_in_tready !== 1'b1)
                report_unknown("state_in_tready", state_in_tready, core_cycle, "clk");
            if (state_out_tvalid !== 1'b0 && state_out_tvalid !== 1'b1)
                report_unknown("state_out_tvalid", state_out_tvalid, core_cycle, "clk");
            if (state_out_tlast !== 1'b0 && state_out_tlast !== 1'b1)
                report_unknown("state_out_tlast", state_out_tlast, core_cycle, "clk");
            if (^state_out_tdest === 1'bx)
                report_unknown("state_out_tdest", ^state_out_tdest, core_cycle, "clk");
        end
    end

    always @(negedge audio_clk) begin
        if (audio_sampling) begin
            audio_samples = audio_samples + 1;
            if (transcript_valid !== 1'b0 && transcript_valid !== 1'b1)
                report_unknown("transcript_valid", transcript_valid, audio_cycle, "audio");
        end
    end

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
        if (state_out_tvalid === 1'b1 && state_out_tready) begin
            gather_beats = gather_beats + 1;
            if (gather_beats == GATHER_BEATS)
                gather_done = 1'b1;
        end
    end

    always @(posedge audio_clk) begin
        audio_cycle <= audio_cycle + 1;
        if (transcript_valid === 1'b1 && transcript_ready) begin
            words = words + 1;
            $display("transcript word %h in core cycle %0d", transcript_data, core_cycle);
        end
    end

    // backpressure
    // Both ready inputs stay low until sampling starts, so that no output
    // flop is cleared by a transfer during reset. Then ready drops in every
    // third cycle.
    always @(posedge clk)
        state_out_tready <= #(DRIVE_DELAY) core_sampling && (core_cycle % 3 != 0);

    always @(posedge audio_clk)
        transcript_ready <= #(DRIVE_DELAY) audio_sampling && (audio_cycle % 3 != 1);

    // score beats and returns
    task score_beat(input [255:0] data, input last, input user, input [1:0] dest);
        begin
            score_tvalid <= 1'b1;
            score_tdata <= data;
            score_tlast <= last;
            score_tuser <= user;
            score_tdest <= dest;
            @(posedge clk);
            while (score_tready !== 1'b1)
                @(posedge clk);
            #(DRIVE_DELAY);
            score_tvalid <= 1'b0;
            score_tlast <= 1'b0;
            score_tuser <= 1'b0;
        end
    endtask

    task send_return(input [1:0] dest, input integer beats);
        integer beat;
        begin
            for (beat = 0; beat < beats; beat = beat + 1) begin
                state_in_tvalid <= 1'b1;
                state_in_tdata <= {8{8'hA5, 6'd0, dest, beat[15:0]}};
                state_in_tlast <= (beat == beats - 1);
                state_in_tdest <= dest;
                @(posedge clk);
                while (state_in_tready !== 1'b1)
                    @(posedge clk);
                #(DRIVE_DELAY);
            end
            state_in_tvalid <= 1'b0;
            state_in_tlast <= 1'b0;
        end
    endtask

    // One hypothesis whose label BEST_LABEL is the best candidate.
    function [255:0] frame_beat(input integer beat);
        integer lane;
        begin
            for (lane = 0; lane < 16; lane = lane + 1)
                frame_beat[16*lane +: 16] = LOGPROB_OTHER;
            if (beat == 0)
                frame_beat[15:0] = LOGPROB_BLANK;
            if (beat == 1 + BEST_LABEL / 16)
                frame_beat[16*(BEST_LABEL % 16) +: 16] = LOGPROB_LABEL;
        end
    endfunction

    // reset, then traffic on one stream
    integer beat;
    initial begin
        if (!$value$plusargs("cycles=%d", window_cycles))
            window_cycles = 400;

        // Both resets fall after time 0, so that every flop sees an edge.
        #(0.2);
        rst_n = 1'b0;
        audio_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(posedge audio_clk);
        #(CLK_PERIOD / 3.0);
        rst_n = 1'b1;
        audio_rst_n = 1'b1;
        $display("resets released at %0t", $realtime);
        $display("outputs checked in every cycle: score_tready state_in_tready state_out_tvalid transcript_valid");
        $display("outputs checked while state_out_tvalid is high: state_out_tlast state_out_tdest");

        fork
            begin
                repeat (SETTLE_CYCLES) @(posedge clk);
                core_sampling = 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(posedge audio_clk);
                audio_sampling = 1'b1;
            end
        join
        @(posedge clk);
        #(DRIVE_DELAY);

        // bad return for an idle stream, then a start with its initial return
        send_return(IDLE_STREAM, BAD_RETURN_BEATS);
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);
        fork
            score_beat(256'h01, 1'b0, 1'b1, TRAFFIC_STREAM);
            send_return(TRAFFIC_STREAM, 8);
        join
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);

        // first frame, its gather and its return
        for (beat = 0; beat < FRAME_BEATS; beat = beat + 1)
            score_beat(frame_beat(beat), beat == FRAME_BEATS - 1, 1'b0, beat == 0 ? TRAFFIC_STREAM : beat);
        wait (gather_done);
        $display("gather sent by cycle %0d", core_cycle);
        @(posedge clk);
        #(DRIVE_DELAY);
        send_return(TRAFFIC_STREAM, GATHER_BEATS);
        $display("return taken by cycle %0d", core_cycle);

        // end of utterance sends the label and the end word
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY);
        score_beat(256'h02, 1'b0, 1'b1, TRAFFIC_STREAM);
        traffic_done = 1'b1;
        $display("end of utterance taken in cycle %0d", core_cycle);
    end

    // window and verdict
    initial begin
        wait (core_sampling);
        repeat (window_cycles) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        $display("sampled %0d core cycles and %0d audio cycles, %0d unknown", core_samples, audio_samples, unknown_samples);
        $display("traffic: %0d gather beats, %0d transcript words", gather_beats, words);
        if (!traffic_done || gather_beats != GATHER_BEATS || words < EXPECTED_WORDS)
            $display("XCHECK FAIL traffic not finished inside the window");
        else if (unknown_samples == 0)
            $display("XCHECK PASS");
        $display("XCHECK END");
        $finish;
    end

endmodule
