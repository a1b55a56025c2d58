source flow/settings.tcl
open_stage scan_stitch
set reports $flow_out/reports
file mkdir $reports

# port buffers, then slew, load and fan-out repair
estimate_parasitics -placement
buffer_ports
repair_design_enable_free {*}$::env(PNR_PORT_REPAIR_OPTIONS)
detailed_placement
improve_placement
check_placement

write_db $flow_out/detail_place.odb
write_def $flow_out/ula_placed.def

# timing at the slow corner in func mode, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max > $reports/detail_place_timing.txt
report_tns >> $reports/detail_place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/detail_place_timing.txt
report_checks -path_delay max -group_path_count 1 -format full_clock -fields {slew capacitance fanout} >> $reports/detail_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/detail_place_timing.txt
report_design_area >> $reports/detail_place_timing.txt

# congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/detail_place_congestion.rpt
