// Transducer beam search decoder for four seat-zone streams.
module beam_search_decoder (
    // clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         audio_clk,
    input  wire         audio_rst_n,

    // scores from the NPU
    input  wire         score_tvalid,
    output wire         score_tready,
    input  wire [255:0] score_tdata,
    input  wire         score_tlast,
    input  wire [1:0]   score_tdest,
    input  wire [0:0]   score_tuser,

    // parent states to the NPU
    output wire         state_out_tvalid,
    input  wire         state_out_tready,
    output wire [255:0] state_out_tdata,
    output wire         state_out_tlast,
    output wire [1:0]   state_out_tdest,
    output wire [13:0]  state_out_tuser,

    // updated states from the NPU
    input  wire         state_in_tvalid,
    output wire         state_in_tready,
    input  wire [255:0] state_in_tdata,
    input  wire         state_in_tlast,
    input  wire [1:0]   state_in_tdest,

    // partial transcript to the DSP
    output wire         transcript_valid,
    input  wire         transcript_ready,
    output wire [31:0]  transcript_data,

    // scan
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);
endmodule
