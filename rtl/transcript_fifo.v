// Transcript FIFO from the core clock to the audio clock.
// Eight words with Gray pointers crossing through two-flop synchronizers; a
// word is read only once the synchronized write pointer covers it. Each side
// is also held in reset by a synchronized copy of the other side's reset, so
// both pointers return to zero together.
module transcript_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        audio_clk,
    input  wire        audio_rst_n,
    input  wire        scan_mode,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [31:0] word,

    output reg         transcript_valid,
    input  wire        transcript_ready,
    output reg  [31:0] transcript_data
);

    // cross resets
    // The write side's copy of the audio reset is a plain two-flop
    // synchronizer, because word_ready carries it into traceback registers
    // that the audio reset does not clear. So it changes only on a clk edge.
    // The read side's copy of the core reset comes from a reset synchronizer
    // and clears transcript_valid and the write pointer's synchronizer at
    // once, and the read pointers at the next edges.
    wire audio_rst_n_synced;
    wire audio_rst_n_core;
    wire rst_n_audio;

    sync_cell u_audio_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (audio_rst_n),
        .q     (audio_rst_n_synced)
    );

    assign audio_rst_n_core = scan_mode ? audio_rst_n : audio_rst_n_synced;

    reset_sync u_core_reset_audio (
        .clk       (audio_clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_audio)
    );

    wire write_rst_n = rst_n & audio_rst_n_core;
    /* verilator lint_off SYNCASYNCNET */
    wire read_rst_n = audio_rst_n & rst_n_audio;
    /* verilator lint_on SYNCASYNCNET */

    // write side
    reg  [31:0] words [0:7];
    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    wire [3:0]  read_gray_core;
    reg  [3:0]  read_gray;

    wire [3:0] write_binary_next = write_binary + 4'd1;
    wire       full = (write_gray == {~read_gray_core[3:2], read_gray_core[1:0]});
    wire       write_enable = word_valid & ~full;

    // Words wait while the write side is held in reset by the audio side.
    assign word_ready = ~full & write_rst_n;

    always @(posedge clk) begin
        if (!write_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge clk) begin
        if (write_enable)
            words[write_binary[2:0]] <= word;
    end

    sync_cell #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    // read side
    reg  [3:0] read_binary;
    wire [3:0] write_gray_audio;

    wire [3:0] read_binary_next = read_binary + 4'd1;
    wire       empty = (read_gray == write_gray_audio);
    wire       read_enable = ~empty & (~transcript_valid | transcript_ready);

    sync_cell #(.WIDTH(4), .ASYNC_RESET(1)) u_write_pointer_sync (
        .clk   (audio_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_audio)
    );

    // The read pointers clear synchronously, so that they stay on scan chain
    // 15, whose other flops all capture words from the clk side. While they
    // clear, transcript_valid is already held low.
    always @(posedge audio_clk) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always @(posedge audio_clk) begin
        if (read_enable)
            transcript_data <= words[read_binary[2:0]];
    end

    // Unscanned with asynchronous reset so that valid falls with either reset.
    always @(posedge audio_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            transcript_valid <= 1'b0;
        else if (read_enable)
            transcript_valid <= 1'b1;
        else if (transcript_ready)
            transcript_valid <= 1'b0;
    end

endmodule
