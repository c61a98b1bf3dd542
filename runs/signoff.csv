name,figure,value
pisces_rsb,bench_lanes,4
pisces_rsb,bench_latency_cycles,23
pisces_rsb,bench_symbol_cycles,1024
pisces_rsb,bench_traffic_start_ns,20224
pisces_rsb,cell_area_um2,13493.6
pisces_rsb,core_area_um2,56607.7
pisces_rsb,die_area_um2,59198.1
pisces_rsb,excepted_endpoints,336
pisces_rsb,exceptions,24
pisces_rsb,hold_slack_ns,0.006495
pisces_rsb,max_delays_ns,0.7407
pisces_rsb,period_ns,0.7407
pisces_rsb,power_mw,86.928
pisces_rsb,setup_slack_ns,0.025127
pisces_rsb,symbol_lane_cycles,4096
pisces_rsb,synth_cells,61860
pisces_rsb,timed_endpoints,79152
pisces_rsb,wire_length_um,766371
pisces_rsb_drain_irq,bench_lanes,4
pisces_rsb_drain_irq,bench_latency_cycles,23
pisces_rsb_drain_irq,bench_symbol_cycles,1024
pisces_rsb_drain_irq,bench_traffic_start_ns,20224
pisces_rsb_drain_irq,cell_area_um2,13313.3
pisces_rsb_drain_irq,core_area_um2,56607.7
pisces_rsb_drain_irq,die_area_um2,59198.1
pisces_rsb_drain_irq,excepted_endpoints,336
pisces_rsb_drain_irq,exceptions,24
pisces_rsb_drain_irq,hold_slack_ns,0.003274
pisces_rsb_drain_irq,max_delays_ns,0.7407
pisces_rsb_drain_irq,period_ns,0.7407
pisces_rsb_drain_irq,power_mw,86.5801
pisces_rsb_drain_irq,setup_slack_ns,0.011924
pisces_rsb_drain_irq,symbol_lane_cycles,4096
pisces_rsb_drain_irq,synth_cells,61579
pisces_rsb_drain_irq,timed_endpoints,78950
pisces_rsb_drain_irq,wire_length_um,750228
