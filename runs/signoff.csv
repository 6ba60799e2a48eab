name,figure,value
narmada,bench_solve_cycles,3949
narmada,bench_workload_end_ns,1.11157e+06
narmada,bench_workload_start_ns,903093
narmada,cell_area_um2,2.03475e+06
narmada,core_area_um2,6.9545e+06
narmada,die_area_um2,1.19091e+07
narmada,excepted_endpoints,10541
narmada,exceptions,34
narmada,hold_slack_ns,0.085427
narmada,max_delays_ns,8.695
narmada,period_ns,8.695
narmada,power_mw,96.0538
narmada,setup_slack_ns,0.109431
narmada,synth_cells,98270
narmada,timed_endpoints,118663
narmada,wire_length_um,8.5892e+06
