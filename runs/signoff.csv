name,figure,value
plrx,bench_decode_cycles,131
plrx,bench_demap_cycles,92
plrx,bench_latency_cycles,457
plrx,bench_transfer_signature,2.98841e+09
plrx,cell_area_um2,622157
plrx,core_area_um2,3.83376e+06
plrx,die_area_um2,3.91873e+06
plrx,excepted_endpoints,202
plrx,exceptions,29
plrx,hold_slack_ns,0.083032
plrx,max_delays_ns,22.5
plrx,period_ns,12.5
plrx,power_mw,84.0997
plrx,setup_slack_ns,0.099021
plrx,synth_cells,40751
plrx,timed_endpoints,39986
plrx,wire_length_um,2.11812e+06
plrx_ihp,bench_decode_cycles,131
plrx_ihp,bench_demap_cycles,92
plrx_ihp,bench_latency_cycles,457
plrx_ihp,bench_transfer_signature,2.98841e+09
plrx_ihp,synth_cells,42953
