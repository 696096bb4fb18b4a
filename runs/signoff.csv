name,figure,value
lomami_rrp,bench_ack_latency_cycles,13
lomami_rrp,bench_tx_gbps,512
lomami_rrp,cell_area_um2,26479.9
lomami_rrp,core_area_um2,81444.8
lomami_rrp,die_area_um2,82756.8
lomami_rrp,excepted_endpoints,1108
lomami_rrp,exceptions,14
lomami_rrp,hold_slack_ns,-0.304833
lomami_rrp,max_delays_ns,1
lomami_rrp,period_ns,1
lomami_rrp,power_mw,208.926
lomami_rrp,setup_slack_ns,-1.35427
lomami_rrp,synth_cells,133899
lomami_rrp,timed_endpoints,153966
lomami_rrp,wire_length_um,2.34419e+06
