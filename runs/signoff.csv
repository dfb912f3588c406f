name,figure,value
updraft_bgs,cell_area_um2,776113
updraft_bgs,core_area_um2,8.10643e+06
updraft_bgs,die_area_um2,8.3521e+06
updraft_bgs,excepted_endpoints,178
updraft_bgs,exceptions,10
updraft_bgs,hold_slack_ns,-1.16657
updraft_bgs,max_delays_ns,10
updraft_bgs,period_ns,12.207
updraft_bgs,setup_slack_ns,-0.477238
updraft_bgs,timed_endpoints,34136
updraft_bgs,wire_length_um,4.54138e+06
