name,figure,value
narmada,bench_solve_cycles,4205
narmada,bench_workload_end_ns,1.10653e+06
narmada,bench_workload_start_ns,1.06997e+06
narmada,cell_area_um2,2.05351e+06
narmada,core_area_um2,6.9545e+06
narmada,die_area_um2,1.19151e+07
narmada,excepted_endpoints,10505
narmada,exceptions,34
narmada,hold_slack_ns,0.09031
narmada,max_delays_ns,8.695
narmada,period_ns,8.695
narmada,power_mw,132.476
narmada,setup_slack_ns,0.310092
narmada,synth_cells,98620
narmada,timed_endpoints,118673
narmada,wire_length_um,8.6543e+06
narmada_eco1,bench_solve_cycles,3949
narmada_eco1,bench_workload_end_ns,1.11157e+06
narmada_eco1,bench_workload_start_ns,903093
narmada_eco1,cell_area_um2,2.0521e+06
narmada_eco1,core_area_um2,6.9545e+06
narmada_eco1,die_area_um2,1.19091e+07
narmada_eco1,excepted_endpoints,10517
narmada_eco1,exceptions,34
narmada_eco1,hold_slack_ns,0.061123
narmada_eco1,max_delays_ns,8.695
narmada_eco1,period_ns,8.695
narmada_eco1,power_mw,96.5651
narmada_eco1,setup_slack_ns,0.234166
narmada_eco1,synth_cells,98499
narmada_eco1,timed_endpoints,118663
narmada_eco1,wire_length_um,8.78743e+06
