name,figure,value
douai_rop,bench_blend_cycles_per_kquad,4000
douai_rop,bench_blend_lanes,16
douai_rop,bench_cycles,21719
douai_rop,bench_hit_latency_cycles,12
douai_rop,bench_opaque_quads_per_kcycle,1000
douai_rop,blend_lane_cycles_per_kquad,64000
douai_rop,cell_area_um2,17818.3
douai_rop,core_area_um2,38699.8
douai_rop,die_area_um2,38753.3
douai_rop,excepted_endpoints,4962
douai_rop,exceptions,14
douai_rop,hold_slack_ns,0.005045
douai_rop,max_delays_ns,0.909
douai_rop,period_ns,0.909
douai_rop,power_mw,132.846
douai_rop,setup_slack_ns,-0.062835
douai_rop,synth_cells,103695
douai_rop,timed_endpoints,82891
douai_rop,wire_length_um,1.17033e+06
