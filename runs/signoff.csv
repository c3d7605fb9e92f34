name,figure,value
courser_rtx,bench_ahb_operation_hclk_cycles,12
courser_rtx,bench_cycles,40590
courser_rtx,bench_idle_window_end_ns,37987
courser_rtx,bench_idle_window_start_ns,34710
courser_rtx,bench_nak_latency_first_bank_cycles,16
courser_rtx,bench_nak_latency_last_bank_cycles,16
courser_rtx,bench_nak_latency_max_cycles,16
courser_rtx,bench_quarter_acks_per_kcycle,245
courser_rtx,bench_quarter_requests_per_kcycle,254
courser_rtx,bench_quarter_window_end_ns,32426
courser_rtx,bench_quarter_window_start_ns,25872
courser_rtx,bench_seeds_acks_per_kcycle,1000
courser_rtx,bench_seeds_ready_low_cycles,0
courser_rtx,bench_seeds_requests_per_kcycle,1000
courser_rtx,bench_sustained_acks_per_kcycle,1000
courser_rtx,bench_sustained_requests_per_kcycle,1000
courser_rtx,bench_window_end_ns,32426
courser_rtx,bench_window_start_ns,25872
courser_rtx,cell_area_um2,21258.4
courser_rtx,core_area_um2,74468.8
courser_rtx,die_area_um2,75792.7
courser_rtx,excepted_endpoints,740
courser_rtx,exceptions,16
courser_rtx,hold_slack_ns,0.007211
courser_rtx,max_delays_ns,10.8
courser_rtx,period_ns,0.8
courser_rtx,power_mw,93.4357
courser_rtx,setup_slack_ns,0.039354
courser_rtx,synth_cells,98350
courser_rtx,timed_endpoints,143474
courser_rtx,wire_length_um,1.48585e+06
courser_rtx_eco,bench_ahb_operation_hclk_cycles,12
courser_rtx_eco,bench_cycles,13688
courser_rtx_eco,bench_idle_window_end_ns,16395
courser_rtx_eco,bench_idle_window_start_ns,13118
courser_rtx_eco,bench_nak_latency_first_bank_cycles,14
courser_rtx_eco,bench_nak_latency_last_bank_cycles,14
courser_rtx_eco,bench_nak_latency_max_cycles,14
courser_rtx_eco,bench_quarter_acks_per_kcycle,250
courser_rtx_eco,bench_quarter_requests_per_kcycle,252
courser_rtx_eco,bench_quarter_window_end_ns,10821
courser_rtx_eco,bench_quarter_window_start_ns,4267
courser_rtx_eco,bench_seeds_acks_per_kcycle,1000
courser_rtx_eco,bench_seeds_ready_low_cycles,0
courser_rtx_eco,bench_seeds_requests_per_kcycle,1000
courser_rtx_eco,bench_sustained_acks_per_kcycle,1000
courser_rtx_eco,bench_sustained_requests_per_kcycle,1000
courser_rtx_eco,bench_window_end_ns,10821
courser_rtx_eco,bench_window_start_ns,4267
courser_rtx_eco,cell_area_um2,21427.8
courser_rtx_eco,core_area_um2,74468.8
courser_rtx_eco,die_area_um2,75792.7
courser_rtx_eco,excepted_endpoints,740
courser_rtx_eco,exceptions,16
courser_rtx_eco,hold_slack_ns,0.007675
courser_rtx_eco,max_delays_ns,10.8
courser_rtx_eco,period_ns,0.8
courser_rtx_eco,power_mw,123.36
courser_rtx_eco,setup_slack_ns,0.018279
courser_rtx_eco,synth_cells,98497
courser_rtx_eco,timed_endpoints,148950
courser_rtx_eco,wire_length_um,1.41974e+06
