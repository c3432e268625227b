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
ocana_cmp_1ghz,bench_cycles,12945
ocana_cmp_1ghz,bench_throughput_bytes_per_cycle,8
ocana_cmp_1ghz,cell_area_um2,6317.44
ocana_cmp_1ghz,core_area_um2,43348.4
ocana_cmp_1ghz,die_area_um2,43454.5
ocana_cmp_1ghz,excepted_endpoints,770
ocana_cmp_1ghz,exceptions,16
ocana_cmp_1ghz,hold_slack_ns,0.014089
ocana_cmp_1ghz,max_delays_ns,13.5
ocana_cmp_1ghz,period_ns,1
ocana_cmp_1ghz,power_mw,76.3115
ocana_cmp_1ghz,setup_slack_ns,0.071804
ocana_cmp_1ghz,synth_cells,32713
ocana_cmp_1ghz,timed_endpoints,37283
ocana_cmp_1ghz,wire_length_um,322663
ocana_cmp_1ghz_crossing,bench_cycles,12945
ocana_cmp_1ghz_crossing,bench_throughput_bytes_per_cycle,8
ocana_cmp_1ghz_crossing,cell_area_um2,6145.32
ocana_cmp_1ghz_crossing,core_area_um2,43348.4
ocana_cmp_1ghz_crossing,die_area_um2,43454.5
ocana_cmp_1ghz_crossing,excepted_endpoints,770
ocana_cmp_1ghz_crossing,exceptions,16
ocana_cmp_1ghz_crossing,hold_slack_ns,0.013791
ocana_cmp_1ghz_crossing,max_delays_ns,13.5
ocana_cmp_1ghz_crossing,period_ns,1
ocana_cmp_1ghz_crossing,power_mw,58.8965
ocana_cmp_1ghz_crossing,setup_slack_ns,0.065723
ocana_cmp_1ghz_crossing,synth_cells,32704
ocana_cmp_1ghz_crossing,timed_endpoints,37299
ocana_cmp_1ghz_crossing,wire_length_um,323092
ocana_cmp_1ghz_low_power,bench_cycles,12945
ocana_cmp_1ghz_low_power,bench_throughput_bytes_per_cycle,8
ocana_cmp_1ghz_low_power,cell_area_um2,6144.71
ocana_cmp_1ghz_low_power,core_area_um2,43348.4
ocana_cmp_1ghz_low_power,die_area_um2,43454.5
ocana_cmp_1ghz_low_power,excepted_endpoints,770
ocana_cmp_1ghz_low_power,exceptions,16
ocana_cmp_1ghz_low_power,hold_slack_ns,0.013791
ocana_cmp_1ghz_low_power,max_delays_ns,13.5
ocana_cmp_1ghz_low_power,period_ns,1
ocana_cmp_1ghz_low_power,power_mw,58.8966
ocana_cmp_1ghz_low_power,setup_slack_ns,0.065372
ocana_cmp_1ghz_low_power,synth_cells,32585
ocana_cmp_1ghz_low_power,timed_endpoints,37299
ocana_cmp_1ghz_low_power,wire_length_um,323018
ocana_cmp_crossing,bench_cycles,12945
ocana_cmp_crossing,bench_throughput_bytes_per_cycle,8
ocana_cmp_crossing,cell_area_um2,6289.68
ocana_cmp_crossing,core_area_um2,43348.4
ocana_cmp_crossing,die_area_um2,43454.5
ocana_cmp_crossing,excepted_endpoints,770
ocana_cmp_crossing,exceptions,16
ocana_cmp_crossing,hold_slack_ns,0.013783
ocana_cmp_crossing,max_delays_ns,13.676
ocana_cmp_crossing,period_ns,1.176
ocana_cmp_crossing,power_mw,55.1859
ocana_cmp_crossing,setup_slack_ns,0.199146
ocana_cmp_crossing,synth_cells,32274
ocana_cmp_crossing,timed_endpoints,37475
ocana_cmp_crossing,wire_length_um,322092
ocana_cmp_irq_test,bench_cycles,12945
ocana_cmp_irq_test,bench_throughput_bytes_per_cycle,8
ocana_cmp_irq_test,cell_area_um2,6289.68
ocana_cmp_irq_test,core_area_um2,43348.4
ocana_cmp_irq_test,die_area_um2,43454.5
ocana_cmp_irq_test,excepted_endpoints,770
ocana_cmp_irq_test,exceptions,16
ocana_cmp_irq_test,hold_slack_ns,0.013783
ocana_cmp_irq_test,max_delays_ns,13.676
ocana_cmp_irq_test,period_ns,1.176
ocana_cmp_irq_test,power_mw,55.1856
ocana_cmp_irq_test,setup_slack_ns,0.199144
ocana_cmp_irq_test,synth_cells,32275
ocana_cmp_irq_test,timed_endpoints,37475
ocana_cmp_irq_test,wire_length_um,321707
ocana_cmp_low_power,bench_cycles,12945
ocana_cmp_low_power,bench_throughput_bytes_per_cycle,8
ocana_cmp_low_power,cell_area_um2,6174.22
ocana_cmp_low_power,core_area_um2,43348.4
ocana_cmp_low_power,die_area_um2,43454.5
ocana_cmp_low_power,excepted_endpoints,770
ocana_cmp_low_power,exceptions,16
ocana_cmp_low_power,hold_slack_ns,0.01378
ocana_cmp_low_power,max_delays_ns,13.676
ocana_cmp_low_power,period_ns,1.176
ocana_cmp_low_power,power_mw,55.1825
ocana_cmp_low_power,setup_slack_ns,0.144368
ocana_cmp_low_power,synth_cells,32685
ocana_cmp_low_power,timed_endpoints,37299
ocana_cmp_low_power,wire_length_um,321802
ocana_cmp_raw_limit,bench_cycles,12945
ocana_cmp_raw_limit,bench_throughput_bytes_per_cycle,8
ocana_cmp_raw_limit,cell_area_um2,6186.7
ocana_cmp_raw_limit,core_area_um2,43348.4
ocana_cmp_raw_limit,die_area_um2,43454.5
ocana_cmp_raw_limit,excepted_endpoints,770
ocana_cmp_raw_limit,exceptions,16
ocana_cmp_raw_limit,hold_slack_ns,0.014089
ocana_cmp_raw_limit,max_delays_ns,13.676
ocana_cmp_raw_limit,period_ns,1.176
ocana_cmp_raw_limit,power_mw,69.6374
ocana_cmp_raw_limit,setup_slack_ns,0.121823
ocana_cmp_raw_limit,synth_cells,32573
ocana_cmp_raw_limit,timed_endpoints,37285
ocana_cmp_raw_limit,wire_length_um,317253
ocana_cmp_spares,bench_cycles,12945
ocana_cmp_spares,bench_throughput_bytes_per_cycle,8
ocana_cmp_spares,cell_area_um2,6289.68
ocana_cmp_spares,core_area_um2,43348.4
ocana_cmp_spares,die_area_um2,43454.5
ocana_cmp_spares,excepted_endpoints,770
ocana_cmp_spares,exceptions,16
ocana_cmp_spares,hold_slack_ns,0.013783
ocana_cmp_spares,max_delays_ns,13.676
ocana_cmp_spares,period_ns,1.176
ocana_cmp_spares,power_mw,55.1854
ocana_cmp_spares,setup_slack_ns,0.199144
ocana_cmp_spares,synth_cells,32685
ocana_cmp_spares,timed_endpoints,37471
ocana_cmp_spares,wire_length_um,321359
