name,figure,value
nae_stripe,bench_cycles,45426
nae_stripe,bench_cycles_per_16px,202
nae_stripe,bench_steady_end_ns,23705
nae_stripe,bench_steady_start_ns,12747
nae_stripe,cell_area_um2,7205.9
nae_stripe,core_area_um2,17231.9
nae_stripe,die_area_um2,17803.9
nae_stripe,excepted_endpoints,32
nae_stripe,exceptions,8
nae_stripe,hold_slack_ns,0.010133
nae_stripe,period_ns,0.6779
nae_stripe,power_mw,59.5683
nae_stripe,setup_slack_ns,0.011997
nae_stripe,synth_cells,40750
nae_stripe,timed_endpoints,57083
nae_stripe,wire_length_um,261478
