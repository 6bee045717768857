name,figure,value
ribwort_mpcp,bench_frame_gbps,68.825
ribwort_mpcp,bench_ptp_worst_error_ps,173
ribwort_mpcp,bench_small_frame_gbps,57.009
ribwort_mpcp,cell_area_um2,9476.59
ribwort_mpcp,core_area_um2,23431
ribwort_mpcp,die_area_um2,24138.7
ribwort_mpcp,excepted_endpoints,928
ribwort_mpcp,exceptions,29
ribwort_mpcp,hold_slack_ns,0.006943
ribwort_mpcp,max_delays_ns,10.8
ribwort_mpcp,period_ns,0.8
ribwort_mpcp,power_mw,115.841
ribwort_mpcp,setup_slack_ns,0.025451
ribwort_mpcp,synth_cells,43986
ribwort_mpcp,timed_endpoints,111635
ribwort_mpcp,wire_length_um,490962
ribwort_mpcp-eco1,bench_frame_gbps,68.825
ribwort_mpcp-eco1,bench_ptp_worst_error_ps,173
ribwort_mpcp-eco1,bench_small_frame_gbps,57.009
ribwort_mpcp-eco1,cell_area_um2,9548.27
ribwort_mpcp-eco1,core_area_um2,23431
ribwort_mpcp-eco1,die_area_um2,24138.7
ribwort_mpcp-eco1,excepted_endpoints,928
ribwort_mpcp-eco1,exceptions,29
ribwort_mpcp-eco1,hold_slack_ns,0.006899
ribwort_mpcp-eco1,max_delays_ns,10.8
ribwort_mpcp-eco1,period_ns,0.8
ribwort_mpcp-eco1,power_mw,115.986
ribwort_mpcp-eco1,setup_slack_ns,0.027264
ribwort_mpcp-eco1,synth_cells,44253
ribwort_mpcp-eco1,timed_endpoints,112055
ribwort_mpcp-eco1,wire_length_um,506485
ribwort_mpcp-r2,bench_frame_gbps,68.825
ribwort_mpcp-r2,bench_ptp_worst_error_ps,173
ribwort_mpcp-r2,bench_small_frame_gbps,57.009
ribwort_mpcp-r2,cell_area_um2,9734.47
ribwort_mpcp-r2,core_area_um2,23431
ribwort_mpcp-r2,die_area_um2,24138.7
ribwort_mpcp-r2,excepted_endpoints,928
ribwort_mpcp-r2,exceptions,29
ribwort_mpcp-r2,hold_slack_ns,0.00717
ribwort_mpcp-r2,max_delays_ns,10.8
ribwort_mpcp-r2,period_ns,0.8
ribwort_mpcp-r2,power_mw,115.176
ribwort_mpcp-r2,setup_slack_ns,0.030789
ribwort_mpcp-r2,synth_cells,44253
ribwort_mpcp-r2,timed_endpoints,112679
ribwort_mpcp-r2,wire_length_um,469038
ribwort_mpcp-r21,bench_frame_gbps,68.825
ribwort_mpcp-r21,bench_ptp_worst_error_ps,173
ribwort_mpcp-r21,bench_small_frame_gbps,57.009
ribwort_mpcp-r21,cell_area_um2,9734.47
ribwort_mpcp-r21,core_area_um2,23431
ribwort_mpcp-r21,die_area_um2,24138.7
ribwort_mpcp-r21,excepted_endpoints,928
ribwort_mpcp-r21,exceptions,29
ribwort_mpcp-r21,hold_slack_ns,0.00717
ribwort_mpcp-r21,max_delays_ns,10.8
ribwort_mpcp-r21,period_ns,0.8
ribwort_mpcp-r21,power_mw,115.011
ribwort_mpcp-r21,setup_slack_ns,0.030789
ribwort_mpcp-r21,synth_cells,44252
ribwort_mpcp-r21,timed_endpoints,112679
ribwort_mpcp-r21,wire_length_um,469099
ribwort_mpcp-r31,bench_frame_gbps,68.825
ribwort_mpcp-r31,bench_ptp_worst_error_ps,173
ribwort_mpcp-r31,bench_small_frame_gbps,57.009
ribwort_mpcp-r31,cell_area_um2,10013.4
ribwort_mpcp-r31,core_area_um2,23431
ribwort_mpcp-r31,die_area_um2,24138.7
ribwort_mpcp-r31,excepted_endpoints,860
ribwort_mpcp-r31,exceptions,29
ribwort_mpcp-r31,hold_slack_ns,0.001133
ribwort_mpcp-r31,max_delays_ns,10.8
ribwort_mpcp-r31,period_ns,0.8
ribwort_mpcp-r31,power_mw,112.126
ribwort_mpcp-r31,setup_slack_ns,0.031149
ribwort_mpcp-r31,standard_cell_power_mw,18.2565
ribwort_mpcp-r31,synth_cells,42727
ribwort_mpcp-r31,timed_endpoints,124770
ribwort_mpcp-r31,wire_length_um,486990
