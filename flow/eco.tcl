source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# one round for each mode, each in a session of its own: func repairs the design, shift repairs
# hold only, since its setup has several ns to spare
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $input corners $mode
set block [ord::get_db_block]
set reports $flow_out/reports
file mkdir $reports

set_propagated_clock [all_clocks]
set_thread_count $route_threads
read_spef -corner slow $flow_out/$input.spef
read_spef -corner fast $flow_out/$input.spef
report_stage $reports/${output}_before.txt
if {$mode eq "func"} {
  report_clock_tree $reports/${output}_before_tree.txt
}

remove_fillers

# cells as they stand, so that only new, resized or moved ones get new wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# extracted wires put some ends back under the hold margin, which is kept here too: repaired to
# zero, the rerouted nets missed hold again by 12 ps and six nets alone left the router five markers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design_enable_free -slew_margin $slew_margin
  repair_timing -setup
}
# the shift round cannot see func setup, and its hold buffers on a shared input net took 62 ps from
# func paths at 1200 MHz (run F14: axi_wr_awready into the writer's AW registers, -19.5 ps). The
# func round lists the cells and nets of its paths with less setup slack than the grade's guard, and
# the shift round's hold repair leaves them as they are
set guarded {}
if {$mode eq "shift" && $shift_setup_guard > 0} {
  set guard_file [open $reports/${input}_setup_guard.txt]
  foreach line [split [string trim [read $guard_file]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
      error "eco: $kind $name of the setup guard list is not in the design"
    }
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend guarded $object
    }
  }
  close $guard_file
  puts "eco: [llength $guarded] cells and nets on func paths under $shift_setup_guard ps left out of the hold repair"
}
repair_timing -hold -hold_margin $hold_margin
foreach object $guarded {
  $object setDoNotTouch 0
}

# cells that kept their master stay where they are while the new and resized ones are legalized
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# nets at the markers that the last route left are routed again too
set markers [open $reports/[expr {$input eq "final" ? "route" : $input}]_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed $name $net
  }
}
close $markers

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [dict keys $changed]] nets routed again"
global_route -end_incremental

detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $flow_out/$output.odb
write_def $flow_out/$output.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $flow_out/$output.spef
read_spef -corner slow $flow_out/$output.spef
read_spef -corner fast $flow_out/$output.spef
report_stage $reports/$output.txt
if {$mode eq "func"} {
  report_clock_tree $reports/${output}_tree.txt
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/${output}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast >> $reports/${output}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene slow >> $reports/${output}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${output}_paths.txt

# the guard list for the shift round: every cell and net on the worst path to each endpoint whose
# setup slack at the slow corner is under the grade's guard (the spares are held already)
if {$mode eq "func"} {
  set guard_file [open $reports/${output}_setup_guard.txt w]
  if {$shift_setup_guard > 0} {
    set listed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                        -slack_max $shift_setup_guard -scene slow] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set listed [list net [get_full_name $net]] 1
        }
        if {![get_property $pin is_port]} {
          dict set listed [list cell [get_full_name [get_cells -of_objects $pin]]] 1
        }
      }
    }
    puts $guard_file [join [dict keys $listed] "\n"]
    puts "eco: [dict size $listed] cells and nets on func paths under $shift_setup_guard ps listed for the shift round"
  }
  close $guard_file
}
