name,figure,value
bfn_pfb,bench_cycles_per_beam_set,9
bfn_pfb,cell_area_um2,1.00236e+06
bfn_pfb,core_area_um2,2.01047e+06
bfn_pfb,die_area_um2,2.04805e+06
bfn_pfb,excepted_endpoints,0
bfn_pfb,exceptions,4
bfn_pfb,hold_slack_ns,0.048433
bfn_pfb,period_ns,7.233
bfn_pfb,power_mw,59.6086
bfn_pfb,setup_slack_ns,0.166309
bfn_pfb,synth_cells,37213
bfn_pfb,timed_endpoints,51471
bfn_pfb,wire_length_um,1.94001e+06
bfn_pfb_fill,bench_cycles_per_beam_set,9
bfn_pfb_fill,cell_area_um2,1.01146e+06
bfn_pfb_fill,core_area_um2,2.01047e+06
bfn_pfb_fill,die_area_um2,2.04805e+06
bfn_pfb_fill,excepted_endpoints,0
bfn_pfb_fill,exceptions,4
bfn_pfb_fill,hold_slack_ns,0.056504
bfn_pfb_fill,period_ns,7.233
bfn_pfb_fill,power_mw,59.6447
bfn_pfb_fill,setup_slack_ns,0.270653
bfn_pfb_fill,synth_cells,37213
bfn_pfb_fill,timed_endpoints,51471
bfn_pfb_fill,wire_length_um,1.94778e+06
bfn_top,bench_cycles_per_beam_set,9
bfn_top,cell_area_um2,475649
bfn_top,core_area_um2,1.39743e+07
bfn_top,die_area_um2,1.49609e+07
bfn_top,excepted_endpoints,1778
bfn_top,exceptions,14
bfn_top,hold_slack_ns,0.107164
bfn_top,max_delays_ns,7
bfn_top,period_ns,7.233
bfn_top,power_mw,293.308
bfn_top,setup_slack_ns,0.24954
bfn_top,synth_cells,19491
bfn_top,timed_endpoints,23985
bfn_top,wire_length_um,2.36844e+06
bfn_top_eco,bench_cycles_per_beam_set,9
bfn_top_eco,cell_area_um2,469714
bfn_top_eco,core_area_um2,1.39743e+07
bfn_top_eco,die_area_um2,1.49609e+07
bfn_top_eco,excepted_endpoints,1828
bfn_top_eco,exceptions,14
bfn_top_eco,hold_slack_ns,0.096154
bfn_top_eco,max_delays_ns,7
bfn_top_eco,period_ns,7.233
bfn_top_eco,power_mw,293.789
bfn_top_eco,setup_slack_ns,0.219193
bfn_top_eco,synth_cells,19380
bfn_top_eco,timed_endpoints,24048
bfn_top_eco,wire_length_um,2.3769e+06
bfn_top_fill,bench_cycles_per_beam_set,9
bfn_top_fill,cell_area_um2,479874
bfn_top_fill,core_area_um2,1.39743e+07
bfn_top_fill,die_area_um2,1.49609e+07
bfn_top_fill,excepted_endpoints,1778
bfn_top_fill,exceptions,14
bfn_top_fill,hold_slack_ns,0.106875
bfn_top_fill,max_delays_ns,7
bfn_top_fill,period_ns,7.233
bfn_top_fill,power_mw,293.504
bfn_top_fill,setup_slack_ns,0.179367
bfn_top_fill,synth_cells,19491
bfn_top_fill,timed_endpoints,23985
bfn_top_fill,wire_length_um,2.37094e+06
