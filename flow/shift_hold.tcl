source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# shift mode clocks both trees from one port clock, so paths between the core_clk and reg_clk
# registers, which func mode leaves without a hold check, need hold repair of their own; the
# shift constraints are read alone, because the port budgets of a second mode in one session lost
# their reference pin and came out 241 ps short
open_stage scan_order corners shift
set reports $flow_out/reports
file mkdir $reports

set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $reports/shift_hold_before.txt

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $reports/shift_hold.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast > $reports/shift_hold_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene slow >> $reports/shift_hold_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -scene slow >> $reports/shift_hold_paths.txt

write_db $flow_out/shift_hold.odb
