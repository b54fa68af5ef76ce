name,figure,value
beam_search_decoder,bench_cycles,5477
beam_search_decoder,bench_score_accept_pct,100
beam_search_decoder,bench_turnaround_cycles,16
beam_search_decoder,cell_area_um2,14839.2
beam_search_decoder,core_area_um2,71990.2
beam_search_decoder,die_area_um2,74393.2
beam_search_decoder,excepted_endpoints,4438
beam_search_decoder,exceptions,14
beam_search_decoder,hold_slack_ns,0.008949
beam_search_decoder,max_delays_ns,1.25
beam_search_decoder,period_ns,1.25
beam_search_decoder,power_mw,76.5356
beam_search_decoder,setup_slack_ns,0.02162
beam_search_decoder,synth_cells,94679
beam_search_decoder,timed_endpoints,74735
beam_search_decoder,wire_length_um,1.00098e+06
beam_search_decoder_revb,bench_cycles,5477
beam_search_decoder_revb,bench_score_accept_pct,100
beam_search_decoder_revb,bench_turnaround_cycles,16
beam_search_decoder_revb,cell_area_um2,14875
beam_search_decoder_revb,core_area_um2,71990.2
beam_search_decoder_revb,die_area_um2,74393.2
beam_search_decoder_revb,excepted_endpoints,4438
beam_search_decoder_revb,exceptions,14
beam_search_decoder_revb,hold_slack_ns,0.008949
beam_search_decoder_revb,max_delays_ns,1.25
beam_search_decoder_revb,period_ns,1.25
beam_search_decoder_revb,power_mw,76.5756
beam_search_decoder_revb,setup_slack_ns,0.021748
beam_search_decoder_revb,synth_cells,95909
beam_search_decoder_revb,timed_endpoints,74735
beam_search_decoder_revb,wire_length_um,1.00234e+06
