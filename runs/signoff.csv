name,figure,value
ocana_cmp,bench_cycles,12945
ocana_cmp,bench_throughput_bytes_per_cycle,8
ocana_cmp,cell_area_um2,6093.38
ocana_cmp,core_area_um2,43348.4
ocana_cmp,die_area_um2,43454.5
ocana_cmp,excepted_endpoints,718
ocana_cmp,exceptions,16
ocana_cmp,hold_slack_ns,0.014089
ocana_cmp,max_delays_ns,13.676
ocana_cmp,period_ns,1.176
ocana_cmp,power_mw,69.4493
ocana_cmp,setup_slack_ns,0.123094
ocana_cmp,synth_cells,32199
ocana_cmp,timed_endpoints,36763
ocana_cmp,wire_length_um,308513
