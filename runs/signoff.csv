name,figure,value
vault,bench_burst_bytes_per_cycle,16
vault,bench_hit_latency_cycles,6
vault,cell_area_um2,4197.2
vault,core_area_um2,6175.15
vault,die_area_um2,6540
vault,excepted_endpoints,6172
vault,exceptions,7
vault,hold_slack_ns,-0.015421
vault,max_delays_ns,1.25
vault,period_ns,1.25
vault,power_mw,5.7394
vault,setup_slack_ns,0.017099
vault,synth_cells,20706
vault,timed_endpoints,24406
vault,wire_length_um,152690
