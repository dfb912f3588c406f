name,figure,value
updraft_bgs,bench_symbol_cycles,15395
updraft_bgs,bench_viterbi_cycles_per_bit,2.016
updraft_bgs,cell_area_um2,847983
updraft_bgs,core_area_um2,7.93701e+06
updraft_bgs,die_area_um2,8.1796e+06
updraft_bgs,excepted_endpoints,176
updraft_bgs,exceptions,10
updraft_bgs,hold_slack_ns,0.029665
updraft_bgs,max_delays_ns,10
updraft_bgs,period_ns,12.207
updraft_bgs,power_mw,101.775
updraft_bgs,setup_slack_ns,0.113658
updraft_bgs,synth_cells,98576
updraft_bgs,timed_endpoints,34629
updraft_bgs,wire_length_um,4.49983e+06
