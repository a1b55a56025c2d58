source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# the last database in one mode, after the rounds of both
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
open_stage $stage corners $mode
set reports $flow_out/reports
file mkdir $reports

set_propagated_clock [all_clocks]
read_spef -corner slow $flow_out/$stage.spef
read_spef -corner fast $flow_out/$stage.spef
set prefix $reports/${stage}_check_$mode
report_stage $prefix.txt
if {$mode eq "func"} {
  report_clock_tree ${prefix}_tree.txt
}
report_checks -path_delay max -group_path_count 10 -format end -scene slow > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast >> ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene slow >> ${prefix}_paths.txt

# slew also with the scan enable free, as sign-off sees its buffer tree
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_paths.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators >> ${prefix}_paths.txt
