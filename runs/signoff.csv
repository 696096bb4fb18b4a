name,figure,value
lomami_rrp,bench_ack_latency_cycles,13
lomami_rrp,bench_rresp_delay_spread_cycles,51
lomami_rrp,bench_rresp_delay_stddev_cycles,8.15
lomami_rrp,bench_tx_gbps,512
lomami_rrp,cell_area_um2,25634
lomami_rrp,core_area_um2,81444.8
lomami_rrp,die_area_um2,82756.8
lomami_rrp,excepted_endpoints,1100
lomami_rrp,exceptions,14
lomami_rrp,hold_slack_ns,-0.002492
lomami_rrp,max_delays_ns,1
lomami_rrp,period_ns,1
lomami_rrp,power_mw,210.376
lomami_rrp,setup_slack_ns,-0.132383
lomami_rrp,synth_cells,133651
lomami_rrp,timed_endpoints,160048
lomami_rrp,wire_length_um,2.0377e+06
