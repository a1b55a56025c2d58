source flow/settings.tcl
open_stage scan_swap

global_placement -timing_driven -density $place_density -random_seed $place_seed

# a failed check ends the stage before its database is written
source flow/checks.tcl

write_db $flow_out/global_place.odb
