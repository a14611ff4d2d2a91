name,figure,value
attn_engine,bench_lanes,16
attn_engine,bench_row_cycles,523
attn_engine,cell_area_um2,6987.23
attn_engine,core_area_um2,26539
attn_engine,die_area_um2,28004.2
attn_engine,excepted_endpoints,0
attn_engine,exceptions,2
attn_engine,hold_slack_ns,0.012314
attn_engine,period_ns,0.943
attn_engine,power_mw,63.1044
attn_engine,row_cycles_x_lanes,8368
attn_engine,setup_slack_ns,0.012653
attn_engine,synth_cells,43029
attn_engine,timed_endpoints,33684
attn_engine,wire_length_um,277940
attn_engine_1200mhz,bench_lanes,16
attn_engine_1200mhz,bench_row_cycles,523
attn_engine_1200mhz,cell_area_um2,6953.38
attn_engine_1200mhz,core_area_um2,26539
attn_engine_1200mhz,die_area_um2,28004.2
attn_engine_1200mhz,excepted_endpoints,0
attn_engine_1200mhz,exceptions,2
attn_engine_1200mhz,hold_slack_ns,0.013282
attn_engine_1200mhz,period_ns,0.833
attn_engine_1200mhz,power_mw,71.7036
attn_engine_1200mhz,row_cycles_x_lanes,8368
attn_engine_1200mhz,setup_slack_ns,0.014677
attn_engine_1200mhz,synth_cells,42774
attn_engine_1200mhz,timed_endpoints,33688
attn_engine_1200mhz,wire_length_um,281425
attn_engine_compact,bench_lanes,16
attn_engine_compact,bench_row_cycles,523
attn_engine_compact,cell_area_um2,7152.98
attn_engine_compact,core_area_um2,21068.1
attn_engine_compact,die_area_um2,22375.6
attn_engine_compact,excepted_endpoints,0
attn_engine_compact,exceptions,2
attn_engine_compact,hold_slack_ns,0.015898
attn_engine_compact,period_ns,0.833
attn_engine_compact,power_mw,71.8975
attn_engine_compact,row_cycles_x_lanes,8368
attn_engine_compact,setup_slack_ns,0.006234
attn_engine_compact,synth_cells,42841
attn_engine_compact,timed_endpoints,33982
attn_engine_compact,wire_length_um,280120
attn_engine_error_status,bench_lanes,16
attn_engine_error_status,bench_row_cycles,523
attn_engine_error_status,cell_area_um2,7059.8
attn_engine_error_status,core_area_um2,26539
attn_engine_error_status,die_area_um2,28004.2
attn_engine_error_status,excepted_endpoints,0
attn_engine_error_status,exceptions,2
attn_engine_error_status,hold_slack_ns,0.013218
attn_engine_error_status,period_ns,0.833
attn_engine_error_status,power_mw,72.0937
attn_engine_error_status,row_cycles_x_lanes,8368
attn_engine_error_status,setup_slack_ns,0.010117
attn_engine_error_status,synth_cells,42841
attn_engine_error_status,timed_endpoints,33954
attn_engine_error_status,wire_length_um,286186
attn_engine_irq_error,bench_lanes,16
attn_engine_irq_error,bench_row_cycles,523
attn_engine_irq_error,cell_area_um2,6992.85
attn_engine_irq_error,core_area_um2,26539
attn_engine_irq_error,die_area_um2,28004.2
attn_engine_irq_error,excepted_endpoints,0
attn_engine_irq_error,exceptions,2
attn_engine_irq_error,hold_slack_ns,0.012621
attn_engine_irq_error,period_ns,0.943
attn_engine_irq_error,power_mw,63.1056
attn_engine_irq_error,row_cycles_x_lanes,8368
attn_engine_irq_error,setup_slack_ns,0.012653
attn_engine_irq_error,synth_cells,42836
attn_engine_irq_error,timed_endpoints,33688
attn_engine_irq_error,wire_length_um,278278
attn_engine_leakage,bench_lanes,16
attn_engine_leakage,bench_row_cycles,523
attn_engine_leakage,cell_area_um2,6992.85
attn_engine_leakage,core_area_um2,26539
attn_engine_leakage,die_area_um2,28004.2
attn_engine_leakage,excepted_endpoints,0
attn_engine_leakage,exceptions,2
attn_engine_leakage,hold_slack_ns,0.012621
attn_engine_leakage,period_ns,0.943
attn_engine_leakage,power_mw,63.0431
attn_engine_leakage,row_cycles_x_lanes,8368
attn_engine_leakage,setup_slack_ns,0.014981
attn_engine_leakage,synth_cells,42836
attn_engine_leakage,timed_endpoints,33688
attn_engine_leakage,wire_length_um,278278
attn_engine_low_power,bench_lanes,16
attn_engine_low_power,bench_row_cycles,523
attn_engine_low_power,cell_area_um2,6462.4
attn_engine_low_power,core_area_um2,21068.1
attn_engine_low_power,die_area_um2,22375.6
attn_engine_low_power,excepted_endpoints,0
attn_engine_low_power,exceptions,2
attn_engine_low_power,hold_slack_ns,0.012645
attn_engine_low_power,period_ns,0.833
attn_engine_low_power,power_mw,48.2743
attn_engine_low_power,row_cycles_x_lanes,8368
attn_engine_low_power,setup_slack_ns,0.012487
attn_engine_low_power,synth_cells,35777
attn_engine_low_power,timed_endpoints,34200
attn_engine_low_power,wire_length_um,255534
attn_engine_spares,bench_lanes,16
attn_engine_spares,bench_row_cycles,523
attn_engine_spares,cell_area_um2,7059.8
attn_engine_spares,core_area_um2,26539
attn_engine_spares,die_area_um2,28004.2
attn_engine_spares,excepted_endpoints,0
attn_engine_spares,exceptions,2
attn_engine_spares,hold_slack_ns,0.013214
attn_engine_spares,period_ns,0.833
attn_engine_spares,power_mw,72.0934
attn_engine_spares,row_cycles_x_lanes,8368
attn_engine_spares,setup_slack_ns,0.010523
attn_engine_spares,synth_cells,42542
attn_engine_spares,timed_endpoints,33954
attn_engine_spares,wire_length_um,285389
attn_engine_tall,bench_lanes,16
attn_engine_tall,bench_row_cycles,523
attn_engine_tall,cell_area_um2,7101.57
attn_engine_tall,core_area_um2,26532
attn_engine_tall,die_area_um2,28004.2
attn_engine_tall,excepted_endpoints,0
attn_engine_tall,exceptions,2
attn_engine_tall,hold_slack_ns,0.012295
attn_engine_tall,period_ns,0.833
attn_engine_tall,power_mw,72.7325
attn_engine_tall,row_cycles_x_lanes,8368
attn_engine_tall,setup_slack_ns,0.014183
attn_engine_tall,synth_cells,42841
attn_engine_tall,timed_endpoints,33948
attn_engine_tall,wire_length_um,290049
