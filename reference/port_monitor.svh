// Port trace for the cycle-reference comparison, appended to a copy of the bench
always @(posedge clk or negedge clk)
  $display("PORT clk %0t %b %b %b %h %b %h %h %b %b %h %b %b %h", $time, rst_n, score_tvalid, score_tready,
           score_tdata, score_tlast, score_tdest, score_tuser, state_out_tvalid, state_out_tready,
           state_out_tdata, state_out_tlast, state_in_tready, {state_out_tdest, state_out_tuser});
always @(posedge clk)
  $display("PORT in %0t %b %h %b %h", $time, state_in_tvalid, state_in_tdata, state_in_tlast, state_in_tdest);
always @(posedge audio_clk)
  $display("PORT audio %0t %b %b %b %h %h", $time, audio_rst_n, transcript_valid, transcript_ready,
           transcript_data, scan_out);
