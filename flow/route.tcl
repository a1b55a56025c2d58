source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage shift_hold corners
set reports $flow_out/reports
file mkdir $reports

set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_thread_count $route_threads

# the keystream fifo's memories leave 76 nm of bare M4 between their pins and their wide
# obstruction, which asks for 72 nm; a via dropped onto a pin needs an M4 patch that reaches into
# that gap, so M5 is blocked over the pin column and the pins are entered along M4 from the west
proc block_pin_column {} {
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer $::memory_pin_layer]
  set upper [$pin_layer getUpperLayer]
  set upper [$upper getUpperLayer]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set obstruction ""
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $::memory_pin_layer} {
        set obstruction $box
      }
    }
    set pins_end 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $::memory_pin_layer && [$box xMin] == 0} {
            set pins_end [expr {max($pins_end, [$box xMax])}]
          }
        }
      }
    }
    if {$obstruction eq "" || [$obstruction xMin] <= $pins_end} continue
    if {[$inst getOrient] ne "R0"} {
      error "route: [$inst getName] is [$inst getOrient], and only R0 pin columns are blocked"
    }
    lassign [$inst getLocation] x y
    set reach [expr {[$upper getPitch] + [$upper getWidth] / 2}]
    odb::dbObstruction_create $block $upper [expr {$x - $reach}] [expr {$y + [$obstruction yMin]}] \
      [expr {$x + [$obstruction xMin]}] [expr {$y + [$obstruction yMax]}]
    puts "route: [$upper getName] blocked over the pins of [$inst getName]"
  }
}
block_pin_column

# the placement's trial route used under a quarter of every layer and cleared its overflow, so no
# layer is derated
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $reports/route_global.txt

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design_enable_free -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage $reports/route_repaired.txt
report_clock_tree $reports/route_global_tree.txt

# the kit's technology file holds no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/route_antennas.txt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $flow_out/final.odb
write_def $flow_out/final.def

# timing on extracted wires, once the database is written; a short that the router left is
# reported in its own file and mended by the ECO stage, so it does not stop the extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $flow_out/final.spef
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef
report_stage $reports/route.txt
report_clock_tree $reports/route_tree.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast >> $reports/route_paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $reports/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_paths.txt
