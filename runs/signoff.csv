name,figure,value
vault,bench_burst_bytes_per_cycle,16
vault,bench_hit_latency_cycles,6
vault,cell_area_um2,4598.09
vault,core_area_um2,6608.59
vault,die_area_um2,6985.8
vault,excepted_endpoints,6093
vault,exceptions,7
vault,hold_slack_ns,0.004588
vault,max_delays_ns,1.25
vault,period_ns,1.25
vault,power_mw,6.28191
vault,setup_slack_ns,0.016643
vault,synth_cells,21575
vault,timed_endpoints,26806
vault,wire_length_um,163860
