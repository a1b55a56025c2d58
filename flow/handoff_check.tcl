source flow/settings.tcl
suppress_msg 1212
# fillers and taps have no timing view and link as empty boxes
suppress_msg 198

set part $::env(CHECK_PART)
set corner $::env(CHECK_CORNER)
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)

# the clock gates as sign-off reads them (without_gate_condition in flow/settings.tcl)
proc corner_library_files {} {
  without_gate_condition [corner_libraries $::corner] $::check_dir/libraries_[pid]
}

# the hand-off netlist and parasitics on the kit's and the memories' libraries of one corner
proc read_block {} {
  foreach lib [corner_library_files] {
    read_liberty $lib
  }
  read_verilog $::handoff/$::top.v
  link_design $::top
  read_spef $::handoff/${::top}_$::corner.spef
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# worst slack of a sign-off path report, given in ns, in ps; its groups come in no order of slack
proc report_worst {file} {
  set slacks {}
  foreach {line slack} [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read_text $file]] {
    lappend slacks [expr {$slack * 1000.0}]
  }
  if {![llength $slacks]} {
    error "no slack in $file"
  }
  tcl::mathfunc::min {*}$slacks
}

proc check_timing {} {
  set mode $::env(CHECK_MODE)
  set reports $::env(SIGNOFF_TIMING)/$mode/$::corner
  foreach file {setup.rpt hold.rpt} {
    if {![file readable $reports/$file]} {
      error "cannot read $reports/$file"
    }
  }
  read_block
  read_sdc $::handoff/${::top}_${mode}_$::corner.sdc

  # the constraints leave the clocks ideal, and sign-off propagates them and times recovery,
  # removal and clock gating besides setup and hold
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set verdict PASS
  set words {}
  foreach {side file label} {max setup.rpt setup min hold.rpt hold} {
    set ours [worst_slack -$side]
    set theirs [report_worst $reports/$file]
    set gap [expr {$ours - $theirs}]
    if {abs($gap) > 1.0} {
      set verdict FAIL
    }
    lappend words [format "%s %.1f ps (sign-off %.1f, %+.1f)" $label $ours $theirs $gap]
  }
  puts "$verdict hand-off timing $mode $::corner: [join $words {, }]"
  return $verdict
}

# worst setup and hold slack at every port, from an input or to an output, with a mark on a
# set_max_delay end, since the model can't carry the exception that set it
proc port_slacks {} {
  set found {}
  foreach port [get_ports *] {
    set side_of [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst ""
      set bound 0
      foreach end [find_timing_paths $side_of $port -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set bound [$end is_path_delay]
        }
      }
      dict set found [get_full_name $port] $side [list $worst $bound]
    }
  }
  return $found
}

# flat timing at the ports under the corner's func constraints as the model was made with them: no
# driving cells, and each delay counted from the clock port, since the model has no register to refer to
proc check_ports {} {
  set text [read_text $::handoff/${::top}_func_$::corner.sdc]
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text {} text
  set channel [open $::check_dir/ports_$::corner.sdc w]
  puts -nonewline $channel $text
  close $channel

  read_block
  read_sdc $::check_dir/ports_$::corner.sdc
  set_propagated_clock [all_clocks]
  set found [port_slacks]
  set channel [open $::check_dir/ports_$::corner.tsv w]
  dict for {port sides} $found {
    dict for {side figures} $sides {
      puts $channel [join [list $port $side {*}$figures] \t]
    }
  }
  close $channel
  puts "PASS hand-off ports $::corner: flat slack at every port in $::check_dir/ports_$::corner.tsv"
  return PASS
}

# the block as one cell under a top with the same ports, in a session of its own, since the
# netlist's module would otherwise stand in for the cell
proc check_model {} {
  set lib $::handoff/${::top}_$::corner.lib
  foreach file [list $lib $::check_dir/ports_$::corner.sdc $::check_dir/ports_$::corner.tsv] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set flat {}
  foreach line [split [string trim [read_text $::check_dir/ports_$::corner.tsv]] \n] {
    lassign [split $line \t] port side slack bound
    dict set flat $port $side [list $slack $bound]
  }

  set header ""
  set channel [open $::handoff/$::top.v]
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line\n
  }
  close $channel
  regexp {module\s+\S+\s*\(([^;]*)\);} $header -> names
  set names [lmap name [split $names ,] { string trim $name }]
  set wrapper $::check_dir/${::top}_wrapper.v
  set channel [open $wrapper w]
  puts $channel [regsub {module\s+\S+} $header "module ${::top}_wrapper"]
  puts $channel "  $::top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_liberty $lib
  foreach lib [corner_library_files] {
    read_liberty $lib
  }
  read_verilog $wrapper
  link_design ${::top}_wrapper
  read_sdc $::check_dir/ports_$::corner.sdc

  # with ideal clocks the timer would take the model's clock tree path off every check
  set_propagated_clock [all_clocks]
  set model [port_slacks]
  set exceptions [regexp -all -line -inline {^\s*set_(?:false_path|multicycle_path|max_delay|min_delay)\s.*-(?:through|to)\s.*$} \
    [read_text $::check_dir/ports_$::corner.sdc]]

  # by interface: model minus flat slack, which is the flat timing less the model's arc
  set verdict PASS
  set groups {}
  set bounded {}
  set optimistic 0.0
  set pessimistic 0.0
  set shown 0
  dict for {port sides} $flat {
    set group [regsub -all {\[[0-9]+\]} $port {}]
    dict for {side figures} $sides {
      lassign $figures flat_slack bound
      set model_slack [lindex [dict get $model $port $side] 0]
      if {$flat_slack eq "" && $model_slack eq ""} continue
      set key [list $group $side]
      if {$flat_slack eq "" || $model_slack eq ""} {
        if {[incr shown] <= 10} {
          puts "model $::corner: $port $side check in one view only (flat '$flat_slack', model '$model_slack')"
        }
        set verdict FAIL
        continue
      }
      set gap [expr {$model_slack - $flat_slack}]
      if {$bound} {
        dict lappend bounded $key $gap
        continue
      }
      if {$gap > 1.0} {
        set verdict FAIL
        if {[incr shown] <= 10} {
          puts [format "model %s: %s %s %.1f ps optimistic (flat %.1f, model %.1f)" $::corner $port $side $gap $flat_slack $model_slack]
        }
      }
      set optimistic [expr {max($optimistic, $gap)}]
      set pessimistic [expr {max($pessimistic, -$gap)}]
      dict lappend groups $key [list $flat_slack $model_slack $gap]
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group side
    set rows [dict get $groups $key]
    set flat_worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
    set model_worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
    set gaps [lmap row $rows { lindex $row 2 }]
    puts [format "model %s: %-16s %s %3d ports  worst flat %8.1f  model %8.1f  model-flat %+6.1f to %+6.1f ps" $::corner \
      $group $side [llength $rows] $flat_worst $model_worst [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  }
  dict for {key gaps} $bounded {
    puts [format "model %s: %s %s under set_max_delay, model-flat %+.1f to %+.1f ps" $::corner {*}$key \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  }
  foreach line $exceptions {
    puts "model $::corner: left out of the model: [string trim $line]"
  }
  puts [format "%s hand-off model %s: %d port figures, model at most %.1f ps optimistic and %.1f ps pessimistic, %d under set_max_delay" \
    $verdict $::corner [llength [join [dict values $groups]]] $optimistic $pessimistic [llength [join [dict values $bounded]]]]
  return $verdict
}

if {[catch {check_$part} verdict]} {
  puts "FAIL hand-off $part $corner: the check could not run: $verdict"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
