name,figure,value
rcfe,bench_adc_to_eq_clocks,7
rcfe,bench_adc_to_phase_clocks,10
rcfe,bench_cycles,71817
rcfe,bench_eq_samples_per_clock,2
rcfe,bench_gate_to_context_clocks,4
rcfe,cell_area_um2,6185.68
rcfe,core_area_um2,17253.4
rcfe,die_area_um2,18475.8
rcfe,excepted_endpoints,157
rcfe,exceptions,12
rcfe,hold_slack_ns,0.010738
rcfe,max_delays_ns,0.74
rcfe,period_ns,0.7405
rcfe,power_mw,88.6057
rcfe,setup_slack_ns,0.022655
rcfe,synth_cells,34847
rcfe,timed_endpoints,26926
rcfe,wire_length_um,358794
rcfe-fast,bench_adc_to_eq_clocks,7
rcfe-fast,bench_adc_to_phase_clocks,10
rcfe-fast,bench_cycles,71817
rcfe-fast,bench_eq_samples_per_clock,2
rcfe-fast,bench_gate_to_context_clocks,4
rcfe-fast,cell_area_um2,6275.12
rcfe-fast,core_area_um2,17253.4
rcfe-fast,die_area_um2,18475.8
rcfe-fast,excepted_endpoints,157
rcfe-fast,exceptions,12
rcfe-fast,hold_slack_ns,0.012905
rcfe-fast,max_delays_ns,0.666
rcfe-fast,period_ns,0.6665
rcfe-fast,power_mw,91.7436
rcfe-fast,setup_slack_ns,0.021746
rcfe-fast,synth_cells,35444
rcfe-fast,timed_endpoints,26942
rcfe-fast,wire_length_um,362011
rcfe-revb,bench_adc_to_eq_clocks,7
rcfe-revb,bench_adc_to_phase_clocks,10
rcfe-revb,bench_cycles,71817
rcfe-revb,bench_eq_samples_per_clock,2
rcfe-revb,bench_gate_to_context_clocks,4
rcfe-revb,cell_area_um2,6185.68
rcfe-revb,core_area_um2,17253.4
rcfe-revb,die_area_um2,18475.8
rcfe-revb,excepted_endpoints,157
rcfe-revb,exceptions,12
rcfe-revb,hold_slack_ns,0.010738
rcfe-revb,max_delays_ns,0.74
rcfe-revb,period_ns,0.7405
rcfe-revb,power_mw,88.6072
rcfe-revb,respin_nets_rerouted,62
rcfe-revb,setup_slack_ns,0.022651
rcfe-revb,synth_cells,34709
rcfe-revb,timed_endpoints,26934
rcfe-revb,wire_length_um,359376
rcfe-revc,bench_adc_to_eq_clocks,7
rcfe-revc,bench_adc_to_phase_clocks,10
rcfe-revc,bench_cycles,71817
rcfe-revc,bench_eq_samples_per_clock,2
rcfe-revc,bench_gate_to_context_clocks,4
rcfe-revc,cell_area_um2,6529.23
rcfe-revc,core_area_um2,17253.4
rcfe-revc,die_area_um2,18475.8
rcfe-revc,excepted_endpoints,157
rcfe-revc,exceptions,12
rcfe-revc,hold_slack_ns,0.013291
rcfe-revc,max_delays_ns,0.74
rcfe-revc,period_ns,0.7405
rcfe-revc,power_mw,85.8585
rcfe-revc,setup_slack_ns,0.015102
rcfe-revc,synth_cells,37803
rcfe-revc,timed_endpoints,27084
rcfe-revc,wire_length_um,405651
