# Pisces-RSB clock balance on the routed layout

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_balance.tcl
source flow/clock_checks.tcl
set_thread_count 8
read_db $build_dir/routed.odb

# time the routed tree at SS
read_corners SS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# balance the routed tree
# The routed wires differ from the placement estimate that the tree was
# balanced with, so the Vt choice is made again from extracted parasitics.
# Only masters of the same footprint are swapped, so the wires stay as they
# are and the ECO that follows times the result. The leaf drivers take the
# lowest-leakage Vt within the tolerance, which spends SLVT only where the
# skew needs it.
balance_clock_tree balance $clock_balance_tolerance
check_clock_stages balance $clock_stages
check_gate_test_enables balance
report_worst_slack -max
report_worst_slack -min

# save
write_db $build_dir/balanced.odb
write_def $build_dir/balanced.def
