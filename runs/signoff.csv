name,figure,value
srm_chip,bench_containers,9
srm_chip,bench_payload_mbps,440.64
srm_chip,bench_steady_from_ns,677902
srm_chip,bench_steady_to_ns,1.7509e+06
srm_chip,cell_area_um2,837333
srm_chip,container_payload_mbps,48.96
srm_chip,core_area_um2,2.70323e+06
srm_chip,die_area_um2,5.5885e+06
srm_chip,excepted_endpoints,16055
srm_chip,exceptions,24
srm_chip,hold_slack_ns,0.079483
srm_chip,max_delays_ns,8
srm_chip,period_ns,8.333
srm_chip,power_mw,93.5122
srm_chip,setup_slack_ns,0.565648
srm_chip,synth_cells,38413
srm_chip,timed_endpoints,70870
srm_chip,wire_length_um,2.7803e+06
srm_chip-eco,bench_containers,9
srm_chip-eco,bench_payload_mbps,440.64
srm_chip-eco,bench_steady_from_ns,677902
srm_chip-eco,bench_steady_to_ns,1.7509e+06
srm_chip-eco,cell_area_um2,843954
srm_chip-eco,container_payload_mbps,48.96
srm_chip-eco,core_area_um2,2.70323e+06
srm_chip-eco,die_area_um2,5.5885e+06
srm_chip-eco,excepted_endpoints,16095
srm_chip-eco,exceptions,24
srm_chip-eco,hold_slack_ns,0.082419
srm_chip-eco,max_delays_ns,8
srm_chip-eco,period_ns,8.333
srm_chip-eco,power_mw,93.6618
srm_chip-eco,setup_slack_ns,0.565648
srm_chip-eco,synth_cells,38626
srm_chip-eco,timed_endpoints,71050
srm_chip-eco,wire_length_um,2.8418e+06
srm_chip12,bench_containers,12
srm_chip12,bench_payload_mbps,587.52
srm_chip12,bench_steady_from_ns,716202
srm_chip12,bench_steady_to_ns,1.75104e+06
srm_chip12,cell_area_um2,1.00521e+06
srm_chip12,container_payload_mbps,48.96
srm_chip12,core_area_um2,2.81797e+06
srm_chip12,die_area_um2,5.7552e+06
srm_chip12,excepted_endpoints,19265
srm_chip12,exceptions,24
srm_chip12,hold_slack_ns,0.039974
srm_chip12,max_delays_ns,8
srm_chip12,period_ns,8.333
srm_chip12,power_mw,101.652
srm_chip12,setup_slack_ns,0.312483
srm_chip12,synth_cells,46572
srm_chip12,timed_endpoints,85135
srm_chip12,wire_length_um,3.51819e+06
