source flow/settings.tcl
set stage $::env(VIEW_STAGE)
set handoff $::env(HANDOFF_DIR)
open_stage $stage 0

write_abstract_lef $handoff/$top.lef
write_verilog $handoff/$top.v
