name,figure,value
doilyn_rtu,bench_burst2_rate,1
doilyn_rtu,bench_burst4_rate,1
doilyn_rtu,bench_burst8_rate,0.589
doilyn_rtu,bench_cycles,6270
doilyn_rtu,bench_mixed_rate,1
doilyn_rtu,bench_node_latency,16
doilyn_rtu,bench_node_rate,1
doilyn_rtu,bench_spacing10_rate,1
doilyn_rtu,bench_spacing20_rate,1
doilyn_rtu,bench_spacing2_rate,1
doilyn_rtu,bench_spacing5_rate,1
doilyn_rtu,bench_triangle_latency,36
doilyn_rtu,bench_triangle_rate,1
doilyn_rtu,cell_area_um2,7695.22
doilyn_rtu,core_area_um2,212371
doilyn_rtu,die_area_um2,214408
doilyn_rtu,excepted_endpoints,25
doilyn_rtu,exceptions,8
doilyn_rtu,hold_slack_ns,0.002668
doilyn_rtu,max_delays_ns,1.76
doilyn_rtu,period_ns,0.937
doilyn_rtu,power_mw,185.867
doilyn_rtu,setup_slack_ns,0.007074
doilyn_rtu,synth_cells,22967
doilyn_rtu,timed_endpoints,47100
doilyn_rtu,wire_length_um,1.75683e+06
rtu_tile,bench_burst2_rate,1
rtu_tile,bench_burst4_rate,1
rtu_tile,bench_burst8_rate,0.589
rtu_tile,bench_cycles,6270
rtu_tile,bench_mixed_rate,1
rtu_tile,bench_node_latency,16
rtu_tile,bench_node_rate,1
rtu_tile,bench_spacing10_rate,1
rtu_tile,bench_spacing20_rate,1
rtu_tile,bench_spacing2_rate,1
rtu_tile,bench_spacing5_rate,1
rtu_tile,bench_triangle_latency,36
rtu_tile,bench_triangle_rate,1
rtu_tile,cell_area_um2,6761.49
rtu_tile,core_area_um2,10529.3
rtu_tile,die_area_um2,10979.1
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.004036
rtu_tile,period_ns,0.937
rtu_tile,power_mw,8.68282
rtu_tile,setup_slack_ns,0.025372
rtu_tile,synth_cells,40736
rtu_tile,timed_endpoints,30608
rtu_tile,wire_length_um,259721
