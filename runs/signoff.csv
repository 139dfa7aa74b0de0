name,figure,value
ranohira_dsp,bench_cycles,441
ranohira_dsp,bench_macs_per_cycle,4
ranohira_dsp,cell_area_um2,480050
ranohira_dsp,core_area_um2,1.75606e+06
ranohira_dsp,die_area_um2,1.89892e+06
ranohira_dsp,excepted_endpoints,6868
ranohira_dsp,exceptions,16
ranohira_dsp,hold_slack_ns,0.127728
ranohira_dsp,max_delays_ns,48.333
ranohira_dsp,period_ns,8.333
ranohira_dsp,power_mw,13.5499
ranohira_dsp,setup_slack_ns,0.108068
ranohira_dsp,synth_cells,26800
ranohira_dsp,timed_endpoints,21433
ranohira_dsp,wire_length_um,2.18939e+06
ranohira_dsp_135,bench_cycles,440
ranohira_dsp_135,bench_macs_per_cycle,4
ranohira_dsp_135,cell_area_um2,486201
ranohira_dsp_135,core_area_um2,1.75606e+06
ranohira_dsp_135,die_area_um2,1.89892e+06
ranohira_dsp_135,excepted_endpoints,6868
ranohira_dsp_135,exceptions,16
ranohira_dsp_135,hold_slack_ns,0.135417
ranohira_dsp_135,max_delays_ns,47.407
ranohira_dsp_135,period_ns,7.407
ranohira_dsp_135,power_mw,14.3583
ranohira_dsp_135,setup_slack_ns,0.26132
ranohira_dsp_135,synth_cells,26522
ranohira_dsp_135,timed_endpoints,21433
ranohira_dsp_135,wire_length_um,2.17603e+06
ranohira_dsp_compact,bench_cycles,441
ranohira_dsp_compact,bench_macs_per_cycle,4
ranohira_dsp_compact,cell_area_um2,497753
ranohira_dsp_compact,core_area_um2,1.33075e+06
ranohira_dsp_compact,die_area_um2,1.45546e+06
ranohira_dsp_compact,excepted_endpoints,7020
ranohira_dsp_compact,exceptions,16
ranohira_dsp_compact,hold_slack_ns,0.096015
ranohira_dsp_compact,max_delays_ns,48.333
ranohira_dsp_compact,period_ns,8.333
ranohira_dsp_compact,power_mw,14.0376
ranohira_dsp_compact,setup_slack_ns,0.517789
ranohira_dsp_compact,synth_cells,27210
ranohira_dsp_compact,timed_endpoints,21737
ranohira_dsp_compact,wire_length_um,2.12095e+06
ranohira_dsp_compact_eco2,bench_cycles,441
ranohira_dsp_compact_eco2,bench_macs_per_cycle,4
ranohira_dsp_compact_eco2,cell_area_um2,500725
ranohira_dsp_compact_eco2,core_area_um2,1.33075e+06
ranohira_dsp_compact_eco2,die_area_um2,1.45546e+06
ranohira_dsp_compact_eco2,excepted_endpoints,7020
ranohira_dsp_compact_eco2,exceptions,16
ranohira_dsp_compact_eco2,hold_slack_ns,0.102639
ranohira_dsp_compact_eco2,max_delays_ns,48.333
ranohira_dsp_compact_eco2,period_ns,8.333
ranohira_dsp_compact_eco2,power_mw,13.8742
ranohira_dsp_compact_eco2,setup_slack_ns,0.287341
ranohira_dsp_compact_eco2,synth_cells,26906
ranohira_dsp_compact_eco2,timed_endpoints,21737
ranohira_dsp_compact_eco2,wire_length_um,2.19811e+06
ranohira_dsp_deep,bench_cycles,441
ranohira_dsp_deep,bench_macs_per_cycle,4
ranohira_dsp_deep,cell_area_um2,506074
ranohira_dsp_deep,core_area_um2,2.20401e+06
ranohira_dsp_deep,die_area_um2,2.36367e+06
ranohira_dsp_deep,excepted_endpoints,7052
ranohira_dsp_deep,exceptions,16
ranohira_dsp_deep,hold_slack_ns,0.133289
ranohira_dsp_deep,max_delays_ns,48.333
ranohira_dsp_deep,period_ns,8.333
ranohira_dsp_deep,power_mw,12.4004
ranohira_dsp_deep,setup_slack_ns,0.176316
ranohira_dsp_deep,synth_cells,26547
ranohira_dsp_deep,timed_endpoints,21813
ranohira_dsp_deep,wire_length_um,2.31396e+06
ranohira_dsp_deep_b,bench_cycles,441
ranohira_dsp_deep_b,bench_macs_per_cycle,4
ranohira_dsp_deep_b,cell_area_um2,510955
ranohira_dsp_deep_b,core_area_um2,2.20401e+06
ranohira_dsp_deep_b,die_area_um2,2.36367e+06
ranohira_dsp_deep_b,excepted_endpoints,7054
ranohira_dsp_deep_b,exceptions,16
ranohira_dsp_deep_b,hold_slack_ns,0.107307
ranohira_dsp_deep_b,max_delays_ns,48.333
ranohira_dsp_deep_b,period_ns,8.333
ranohira_dsp_deep_b,power_mw,12.636
ranohira_dsp_deep_b,setup_slack_ns,0.22308
ranohira_dsp_deep_b,synth_cells,26952
ranohira_dsp_deep_b,timed_endpoints,21819
ranohira_dsp_deep_b,wire_length_um,2.34987e+06
ranohira_dsp_deep_eco3,bench_cycles,441
ranohira_dsp_deep_eco3,bench_macs_per_cycle,4
ranohira_dsp_deep_eco3,cell_area_um2,507466
ranohira_dsp_deep_eco3,core_area_um2,2.20401e+06
ranohira_dsp_deep_eco3,die_area_um2,2.36367e+06
ranohira_dsp_deep_eco3,excepted_endpoints,7054
ranohira_dsp_deep_eco3,exceptions,16
ranohira_dsp_deep_eco3,hold_slack_ns,0.124308
ranohira_dsp_deep_eco3,max_delays_ns,48.333
ranohira_dsp_deep_eco3,period_ns,8.333
ranohira_dsp_deep_eco3,power_mw,12.541
ranohira_dsp_deep_eco3,setup_slack_ns,0.193368
ranohira_dsp_deep_eco3,synth_cells,26952
ranohira_dsp_deep_eco3,timed_endpoints,21819
ranohira_dsp_deep_eco3,wire_length_um,2.3306e+06
ranohira_dsp_eco1,bench_cycles,441
ranohira_dsp_eco1,bench_macs_per_cycle,4
ranohira_dsp_eco1,cell_area_um2,481001
ranohira_dsp_eco1,core_area_um2,1.75606e+06
ranohira_dsp_eco1,die_area_um2,1.89892e+06
ranohira_dsp_eco1,excepted_endpoints,6900
ranohira_dsp_eco1,exceptions,16
ranohira_dsp_eco1,hold_slack_ns,0.128345
ranohira_dsp_eco1,max_delays_ns,48.333
ranohira_dsp_eco1,period_ns,8.333
ranohira_dsp_eco1,power_mw,13.5777
ranohira_dsp_eco1,setup_slack_ns,0.108612
ranohira_dsp_eco1,synth_cells,26829
ranohira_dsp_eco1,timed_endpoints,21497
ranohira_dsp_eco1,wire_length_um,2.19872e+06
ranohira_dsp_low_power,bench_cycles,441
ranohira_dsp_low_power,bench_macs_per_cycle,4
ranohira_dsp_low_power,cell_area_um2,482266
ranohira_dsp_low_power,core_area_um2,1.75606e+06
ranohira_dsp_low_power,die_area_um2,1.89892e+06
ranohira_dsp_low_power,excepted_endpoints,6868
ranohira_dsp_low_power,exceptions,16
ranohira_dsp_low_power,hold_slack_ns,0.115406
ranohira_dsp_low_power,max_delays_ns,48.333
ranohira_dsp_low_power,period_ns,8.333
ranohira_dsp_low_power,power_mw,10.9459
ranohira_dsp_low_power,setup_slack_ns,0.287723
ranohira_dsp_low_power,synth_cells,26622
ranohira_dsp_low_power,timed_endpoints,21435
ranohira_dsp_low_power,wire_length_um,2.19789e+06
