# After global routing. The flow's hold repair runs after its last slew repair, and a hold buffer
# can end up driving a heavily loaded net (in one run a BUFx2 drove 15 write-mask pins of a
# register file at 0.50 ns slew). Slew, capacitance and fanout are repaired once more with the
# global routes' parasitics, and the changed nets are routed again.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
