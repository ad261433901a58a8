name,figure,value
nae_stripe,bench_cycles,45426
nae_stripe,bench_cycles_per_16px,202
nae_stripe,bench_steady_end_ns,23705
nae_stripe,bench_steady_start_ns,12747
nae_stripe,cell_area_um2,7251.49
nae_stripe,core_area_um2,17176.9
nae_stripe,die_area_um2,17747.9
nae_stripe,excepted_endpoints,32
nae_stripe,exceptions,8
nae_stripe,hold_slack_ns,0.007894
nae_stripe,period_ns,0.6779
nae_stripe,power_mw,59.2978
nae_stripe,setup_slack_ns,0.017007
nae_stripe,synth_cells,41641
nae_stripe,timed_endpoints,57083
nae_stripe,wire_length_um,258990
nae_stripe-trial,bench_cycles,45426
nae_stripe-trial,bench_cycles_per_16px,202
nae_stripe-trial,bench_steady_end_ns,23705
nae_stripe-trial,bench_steady_start_ns,12747
nae_stripe-trial,cell_area_um2,7238.05
nae_stripe-trial,core_area_um2,17121.8
nae_stripe-trial,die_area_um2,17692
nae_stripe-trial,excepted_endpoints,32
nae_stripe-trial,exceptions,8
nae_stripe-trial,hold_slack_ns,0.008616
nae_stripe-trial,period_ns,0.6779
nae_stripe-trial,power_mw,59.5381
nae_stripe-trial,setup_slack_ns,0.014563
nae_stripe-trial,synth_cells,40750
nae_stripe-trial,timed_endpoints,57083
nae_stripe-trial,wire_length_um,263365
nae_top,bench_cycles,45426
nae_top,bench_cycles_per_16px,202
nae_top,bench_steady_end_ns,23705
nae_top,bench_steady_start_ns,12747
nae_top,cell_area_um2,4625.87
nae_top,core_area_um2,198176
nae_top,die_area_um2,200231
nae_top,excepted_endpoints,300
nae_top,exceptions,20
nae_top,hold_slack_ns,0.002178
nae_top,max_delays_ns,1.5112
nae_top,period_ns,0.6779
nae_top,power_mw,500.089
nae_top,setup_slack_ns,0.01141
nae_top,synth_cells,17307
nae_top,timed_endpoints,39827
nae_top,wire_length_um,611777
