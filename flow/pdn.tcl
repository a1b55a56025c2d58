source flow/settings.tcl
open_stage floorplan 0

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, and an M8/M9 mesh that holds the block's supply pins;
# M7 straps lie under the M9 ones and only carry the mesh down
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 stand closer than the cut spacing rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_out/pdn.odb
