source flow/settings.tcl
set ::clock_tree_built 1

# one corner a session: with several loaded, every view took the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set handoff $::env(HANDOFF_DIR)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $flow_out/$stage.odb

# the func constraints without the driving cells, which the model would else count into every arc
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $handoff/${top}_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
