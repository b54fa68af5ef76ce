// Port trace for the cycle-reference check, appended to a copy of the bench
always @(posedge clk or negedge clk)
  $display("PORT clk %0t rst_n=%b score_tvalid=%b score_tready=%b score_tdata=%h score_tlast=%b score_tdest=%h score_tuser=%b state_out_tvalid=%b state_out_tready=%b state_out_tdata=%h state_out_tlast=%b state_out_tdest=%h state_out_tuser=%h state_in_tready=%b",
           $realtime, rst_n, score_tvalid, score_tready, score_tdata, score_tlast, score_tdest, score_tuser,
           state_out_tvalid, state_out_tready, state_out_tdata, state_out_tlast, state_out_tdest,
           state_out_tuser, state_in_tready);

always @(posedge clk)
  $display("PORT in %0t state_in_tvalid=%b state_in_tdata=%h state_in_tlast=%b state_in_tdest=%h",
           $realtime, state_in_tvalid, state_in_tdata, state_in_tlast, state_in_tdest);

always @(posedge audio_clk)
  $display("PORT audio %0t audio_rst_n=%b transcript_valid=%b transcript_ready=%b transcript_data=%h scan_out=%h",
           $realtime, audio_rst_n, transcript_valid, transcript_ready, transcript_data, scan_out);
