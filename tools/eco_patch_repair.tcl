# laypnr hook of the functional ECO stage (ECO_PATCH_REPAIR_TCL): repair of the new cells, with every other cell
# and net held by dont_touch
# The new counter logic came from synthesis without wires and missed setup by 50 ps after a plain repair, which
# stopped where a step cost more area than it gained. Area is of no account for a few tens of cells.
set_opt_config -close_reachable 1 -area_per_period 30
repair_design -case_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold
