name,figure,value
moco_cmp,bench_compare_bytes,8
moco_cmp,bench_engine_bytes_per_cycle,0.2455
moco_cmp,cell_area_um2,31734.1
moco_cmp,core_area_um2,87035.5
moco_cmp,die_area_um2,88316.1
moco_cmp,excepted_endpoints,4
moco_cmp,exceptions,8
moco_cmp,hold_slack_ns,-0.031572
moco_cmp,max_delays_ns,11.25
moco_cmp,period_ns,1.25
moco_cmp,power_mw,162.744
moco_cmp,setup_slack_ns,-0.059406
moco_cmp,synth_cells,196037
moco_cmp,throughput_margin,-0.1545
moco_cmp,timed_endpoints,160944
moco_cmp,wire_length_um,1.85505e+06
