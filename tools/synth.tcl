set platform $env(PLATFORM_DIR)
set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# libraries at the slow corner
# LVT carries the design: the AES round and the packing loop are budgeted at SS in LVT.
# RVT leaks less and serves the paths with slack, the reg_clk side and the control logic.
# SLVT is the fastest and leakiest, so it is held to the few cell kinds on the tightest loops.
set kinds {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
           SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {LVT RVT SLVT} {
  foreach kind $kinds {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $kind $vt]
  }
}

# memories last, since the first library sets the time unit
foreach macro $env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# barred cells
# the platform's small and fractional drives crowd the pins
set barred {*x1p*_ASAP7* *xp*_ASAP7*}
# flops without a scan twin (DFFHQx4 and DFFLQx4 have Q, the set-reset flop and latches have none),
# and the scan flops themselves, which the flow swaps in after the floorplan
lappend barred DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
# SLVT only for the cell kinds that the speed grade's settings name
source $env(GRADE_SETTINGS)
set slvt_pattern "^([join $synth_slvt_kinds |])"
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
  set name [get_name $cell]
  if {![regexp $slvt_pattern $name]} {
    lappend barred $name
  }
}
set_dont_use $barred

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the units that get placement regions keep their names as a prefix
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}

set parameters {}
foreach pair $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $pair
}
read_rtl -top $top {*}$parameters -include $env(SYNTH_INCLUDE) {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $env(SYNTH_STAGES)

write_netlist -flat -paths $netlist

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt

# counts and area by threshold voltage
set count [dict create LVT 0 RVT 0 SLVT 0 macro 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 macro 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    *_ASAP7_75t_SL { set vt SLVT }
    default { set vt macro }
  }
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
}
set cells [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
set cell_area [expr {[dict get $area LVT] + [dict get $area RVT] + [dict get $area SLVT]}]
set summary [open $reports/synth_area.txt w]
puts $summary [format "%-8s %8s %12s" group cells area_um2]
foreach vt {LVT RVT SLVT macro} {
  puts $summary [format "%-8s %8d %12.2f" $vt [dict get $count $vt] [dict get $area $vt]]
}
puts $summary [format "%-8s %8d %12.2f" cells $cells $cell_area]
puts $summary [format "slvt_share %.3f" [expr {$cells ? double([dict get $count SLVT]) / $cells : 0.0}]]
close $summary
