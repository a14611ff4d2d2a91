name,figure,value
attn_engine,bench_lanes,16
attn_engine,bench_row_cycles,523
attn_engine,cell_area_um2,6978.95
attn_engine,core_area_um2,26539
attn_engine,die_area_um2,28004.2
attn_engine,excepted_endpoints,0
attn_engine,exceptions,2
attn_engine,hold_slack_ns,0.007527
attn_engine,period_ns,0.943
attn_engine,power_mw,63.1286
attn_engine,row_cycles_x_lanes,8368
attn_engine,setup_slack_ns,0.024717
attn_engine,synth_cells,42391
attn_engine,timed_endpoints,33684
attn_engine,wire_length_um,279706
