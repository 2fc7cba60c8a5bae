name,figure,value
quadrant,bench_gated_flits_per_cycle,1.785
quadrant,bench_one_vault_flits_per_cycle,0.595
quadrant,bench_rsp_flits_per_cycle,2
quadrant,bench_steady_end_ns,7822.9
quadrant,bench_steady_start_ns,3819.3
quadrant,cell_area_um2,9599.71
quadrant,core_area_um2,130626
quadrant,die_area_um2,132367
quadrant,excepted_endpoints,13728
quadrant,exceptions,19
quadrant,hold_slack_ns,0.004963
quadrant,max_delays_ns,2.25
quadrant,period_ns,1.25
quadrant,power_mw,253.343
quadrant,setup_slack_ns,0.010481
quadrant,synth_cells,38782
quadrant,timed_endpoints,60291
quadrant,wire_length_um,1.28714e+06
vault,bench_burst_bytes_per_cycle,16
vault,bench_hit_latency_cycles,6
vault,cell_area_um2,4990.98
vault,core_area_um2,7172.66
vault,die_area_um2,7565.5
vault,excepted_endpoints,6427
vault,exceptions,7
vault,hold_slack_ns,0.00342
vault,max_delays_ns,1.25
vault,period_ns,1.25
vault,power_mw,6.64771
vault,setup_slack_ns,0.008228
vault,synth_cells,24467
vault,timed_endpoints,28162
vault,wire_length_um,184505
