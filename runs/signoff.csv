name,figure,value
niort_ecc,bench_codewords_per_cycle,4
niort_ecc,bench_full_from_ns,25
niort_ecc,bench_full_to_ns,2849.7
niort_ecc,bench_idle_from_ns,5712.7
niort_ecc,bench_idle_to_ns,8544.9
niort_ecc,bench_quarter_from_ns,2874.7
niort_ecc,bench_quarter_to_ns,5694.4
niort_ecc,bench_read_cycles_per_line,2
niort_ecc,bench_read_latency_cycles,7
niort_ecc,bench_write_cycles_per_line,2
niort_ecc,cell_area_um2,6813.23
niort_ecc,core_area_um2,14957.9
niort_ecc,die_area_um2,16097.7
niort_ecc,excepted_endpoints,0
niort_ecc,exceptions,2
niort_ecc,hold_slack_ns,0.003745
niort_ecc,period_ns,0.833
niort_ecc,power_mw,73.0712
niort_ecc,read_cycles_per_line_x_codewords,8
niort_ecc,setup_slack_ns,0.023664
niort_ecc,synth_cells,35740
niort_ecc,timed_endpoints,40702
niort_ecc,wire_length_um,360507
niort_ecc_col,bench_codewords_per_cycle,4
niort_ecc_col,bench_full_from_ns,25
niort_ecc_col,bench_full_to_ns,2849.7
niort_ecc_col,bench_idle_from_ns,5712.7
niort_ecc_col,bench_idle_to_ns,8544.9
niort_ecc_col,bench_quarter_from_ns,2874.7
niort_ecc_col,bench_quarter_to_ns,5694.4
niort_ecc_col,bench_read_cycles_per_line,2
niort_ecc_col,bench_read_latency_cycles,7
niort_ecc_col,bench_write_cycles_per_line,2
niort_ecc_col,cell_area_um2,6825.55
niort_ecc_col,core_area_um2,13930.1
niort_ecc_col,die_area_um2,15030.3
niort_ecc_col,excepted_endpoints,0
niort_ecc_col,exceptions,2
niort_ecc_col,hold_slack_ns,0.004616
niort_ecc_col,period_ns,0.833
niort_ecc_col,power_mw,74.8545
niort_ecc_col,read_cycles_per_line_x_codewords,8
niort_ecc_col,setup_slack_ns,0.044955
niort_ecc_col,synth_cells,35740
niort_ecc_col,timed_endpoints,40702
niort_ecc_col,wire_length_um,359492
niort_ecc_eco,bench_codewords_per_cycle,4
niort_ecc_eco,bench_full_from_ns,26.7
niort_ecc_eco,bench_full_to_ns,3041.3
niort_ecc_eco,bench_idle_from_ns,6096.8
niort_ecc_eco,bench_idle_to_ns,9119.4
niort_ecc_eco,bench_quarter_from_ns,3067.9
niort_ecc_eco,bench_quarter_to_ns,6077.2
niort_ecc_eco,bench_read_cycles_per_line,2
niort_ecc_eco,bench_read_latency_cycles,7
niort_ecc_eco,bench_write_cycles_per_line,2
niort_ecc_eco,cell_area_um2,6780.18
niort_ecc_eco,core_area_um2,14957.9
niort_ecc_eco,die_area_um2,16097.7
niort_ecc_eco,excepted_endpoints,0
niort_ecc_eco,exceptions,2
niort_ecc_eco,hold_slack_ns,0.003544
niort_ecc_eco,period_ns,0.889
niort_ecc_eco,power_mw,68.0431
niort_ecc_eco,read_cycles_per_line_x_codewords,8
niort_ecc_eco,setup_slack_ns,0.034229
niort_ecc_eco,synth_cells,36176
niort_ecc_eco,timed_endpoints,40482
niort_ecc_eco,wire_length_um,350907
niort_ecc_g1300,bench_codewords_per_cycle,4
niort_ecc_g1300,bench_full_from_ns,23.1
niort_ecc_g1300,bench_full_to_ns,2630.7
niort_ecc_g1300,bench_idle_from_ns,5273.8
niort_ecc_g1300,bench_idle_to_ns,7888.4
niort_ecc_g1300,bench_quarter_from_ns,2653.8
niort_ecc_g1300,bench_quarter_to_ns,5256.9
niort_ecc_g1300,bench_read_cycles_per_line,2
niort_ecc_g1300,bench_read_latency_cycles,7
niort_ecc_g1300,bench_write_cycles_per_line,2
niort_ecc_g1300,cell_area_um2,7190.17
niort_ecc_g1300,core_area_um2,14957.9
niort_ecc_g1300,die_area_um2,16097.7
niort_ecc_g1300,excepted_endpoints,0
niort_ecc_g1300,exceptions,2
niort_ecc_g1300,hold_slack_ns,0.004717
niort_ecc_g1300,period_ns,0.769
niort_ecc_g1300,power_mw,76.1784
niort_ecc_g1300,read_cycles_per_line_x_codewords,8
niort_ecc_g1300,setup_slack_ns,0.021245
niort_ecc_g1300,synth_cells,36441
niort_ecc_g1300,timed_endpoints,41770
niort_ecc_g1300,wire_length_um,368287
niort_ecc_inject,bench_codewords_per_cycle,4
niort_ecc_inject,bench_full_from_ns,25
niort_ecc_inject,bench_full_to_ns,2849.7
niort_ecc_inject,bench_idle_from_ns,5712.7
niort_ecc_inject,bench_idle_to_ns,8544.9
niort_ecc_inject,bench_quarter_from_ns,2874.7
niort_ecc_inject,bench_quarter_to_ns,5694.4
niort_ecc_inject,bench_read_cycles_per_line,2
niort_ecc_inject,bench_read_latency_cycles,7
niort_ecc_inject,bench_write_cycles_per_line,2
niort_ecc_inject,cell_area_um2,6974.94
niort_ecc_inject,core_area_um2,14957.9
niort_ecc_inject,die_area_um2,16097.7
niort_ecc_inject,excepted_endpoints,0
niort_ecc_inject,exceptions,2
niort_ecc_inject,hold_slack_ns,0.003733
niort_ecc_inject,period_ns,0.833
niort_ecc_inject,power_mw,74.0003
niort_ecc_inject,read_cycles_per_line_x_codewords,8
niort_ecc_inject,setup_slack_ns,0.022003
niort_ecc_inject,synth_cells,36842
niort_ecc_inject,timed_endpoints,40920
niort_ecc_inject,wire_length_um,387776
niort_ecc_rf128,bench_codewords_per_cycle,4
niort_ecc_rf128,bench_full_from_ns,25
niort_ecc_rf128,bench_full_to_ns,2849.7
niort_ecc_rf128,bench_idle_from_ns,5712.7
niort_ecc_rf128,bench_idle_to_ns,8544.9
niort_ecc_rf128,bench_quarter_from_ns,2874.7
niort_ecc_rf128,bench_quarter_to_ns,5694.4
niort_ecc_rf128,bench_read_cycles_per_line,2
niort_ecc_rf128,bench_read_latency_cycles,7
niort_ecc_rf128,bench_write_cycles_per_line,2
niort_ecc_rf128,cell_area_um2,6721.66
niort_ecc_rf128,core_area_um2,13218.4
niort_ecc_rf128,die_area_um2,14290.8
niort_ecc_rf128,excepted_endpoints,0
niort_ecc_rf128,exceptions,2
niort_ecc_rf128,hold_slack_ns,0.004113
niort_ecc_rf128,period_ns,0.833
niort_ecc_rf128,power_mw,70.3726
niort_ecc_rf128,read_cycles_per_line_x_codewords,8
niort_ecc_rf128,setup_slack_ns,0.039187
niort_ecc_rf128,synth_cells,35422
niort_ecc_rf128,timed_endpoints,39938
niort_ecc_rf128,wire_length_um,314599
