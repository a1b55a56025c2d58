source flow/settings.tcl
source flow/reports.tcl
open_stage detail_place corners
set block [ord::get_db_block]
set reports $flow_out/reports
file mkdir $reports

set_wire_rc -clock -layer $clock_wire_layer

proc location {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves along the longer side until each part is small enough for one gate
proc bisect {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

# clock gates as the last stage: a gate with more registers than a leaf drives is copied, one copy
# for each cluster of its registers, and a gate of several memories gets one copy for each memory,
# since the fifo's gate alone drove 105 fF into its four clock pins, over the 92 fF it may; each
# gate stands at the middle of its own loads
proc split_gate {gate size} {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  set memories {}
  set registers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [location $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend memories [[$iterm getInst] getName] [location $iterm]
    } else {
      incr registers
    }
  }
  if {[dict size $memories] && !$registers} {
    set parts [dict values $memories]
  } else {
    set parts [bisect $sinks $size]
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $::block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach entry $part {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $net
      }
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $copy
      }
    }
    # a memory's 25 fF clock pin took 92 ps through the smallest gates, more than the early offset
    # leaves; its gate is sized up
    if {[dict size $memories] && !$registers} {
      $copy swapMaster [[ord::get_db] findMaster $::memory_gate_master]
    }
    set xs [lmap entry $part { lindex $entry 1 }]
    set ys [lmap entry $part { lindex $entry 2 }]
    $copy setLocation [expr {round([lindex [stats $xs] 2])}] [expr {round([lindex [stats $ys] 2])}]
    $copy setPlacementStatus PLACED
    incr index
  }
  return [llength $parts]
}

foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set parts [split_gate $gate $clock_gate_fanout]
    if {$parts > 1} {
      puts "cts: [$gate getName] split into $parts gates"
    }
  }
}
global_connect
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr half {*}$::env(PNR_CTS_OPTIONS)
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_built.txt

# gates drive their registers and memories directly: buffers that the tree put behind a gate are
# taken out, and the gate moves onto the tree net that brings its loads nearest to the mean arrival
# plus its scheduled offset, or to the mean itself
proc strip_buffers {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }
}

proc mean_of {pins corner} {
  lindex [stats [lmap pin $pins { clock_arrival $pin $corner }]] 2
}

proc gate_loads {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# the clock port a tree net descends from, traced back through its buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# gates are hung only on nets of their own clock's tree; reg_clk leaves arrive early enough to
# look like a fit for an early offset
proc tree_nets {clock} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[clock_source $net] ne $clock} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend nets [list $net [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise] $x $y]
      }
    }
  }
  return $nets
}

proc hang_gate {gate target offset nets} {
  set clock [$gate findITerm CLK]
  set loads [gate_loads $gate]
  set wanted [expr {[get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise] - [mean_of $loads slow] + $target}]
  lassign [$gate getLocation] gx gy
  set near {}
  foreach entry $nets {
    lassign $entry net arrival x y
    # candidates a little late too: the trials below keep the one whose loads land nearest
    if {$arrival <= $wanted + 20.0 && $arrival >= $wanted - 40.0} {
      lappend near [list $net [expr {abs($x - $gx) + abs($y - $gy)}] [expr {abs($arrival - $wanted)}]]
    }
  }
  if {![llength $near]} {
    set latest [tcl::mathfunc::max {*}[lmap entry $nets { lindex $entry 1 }]]
    error [format "cts: no tree net brings %s to %.0f ps: its clock pin would need %.0f ps, the latest tree net is at %.0f ps" \
      [$gate getName] $target $wanted $latest]
  }
  set best ""
  # the nearest nets and those whose own arrival fits best are tried first and, for a scheduled
  # offset, then up to 24 more by arrival error and distance together until one lands within 5 ps;
  # the nearest six alone missed the offset by up to 29 ps once spare flops had joined the tree
  set nearest [lsort -integer -index 1 $near]
  set seeds [lsort -unique -index 0 [concat [lrange $nearest 0 7] [lrange [lsort -real -index 2 $near] 0 7]]]
  set seed_nets [lmap entry $seeds { lindex $entry 0 }]
  set rest {}
  foreach entry $near {
    lassign $entry net distance error
    if {$net ni $seed_nets} {
      lappend rest [list $net $distance $error [expr {$error + $distance / 20000.0}]]
    }
  }
  set rest [lrange [lsort -real -index 3 $rest] 0 23]
  set tried 0
  foreach entry [concat $seeds $rest] {
    if {$tried >= [llength $seeds] && ($offset == 0.0 || [lindex $best 1] <= 5.0)} break
    $clock disconnect
    $clock connect [lindex $entry 0]
    estimate_parasitics -placement
    set miss [expr {abs([mean_of $loads slow] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list [lindex $entry 0] $miss]
    }
    incr tried
  }
  $clock disconnect
  $clock connect [lindex $best 0]
  estimate_parasitics -placement
  mean_of $loads slow
}

set offsets {}
proc clock_offset {pattern offset} {
  foreach cell [get_cells $pattern] {
    dict set ::offsets [$::block findInst [get_full_name $cell]] $offset
  }
}
foreach {pattern offset} $clock_offsets {
  clock_offset $pattern $offset
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  strip_buffers $gate
}
estimate_parasitics -placement
set mean [mean_of [register_clock_pins core_clk] slow]
set nets [tree_nets core_clk]
set file [open $reports/cts_schedule.txt w]
puts $file [format "core_clk register mean at the slow corner %.1f ps" $mean]
puts $file [format "%-60s %8s %8s" gate intent achieved]
foreach gate $gates {
  set offset [expr {[dict exists $offsets $gate] ? [dict get $offsets $gate] : 0.0}]
  # a scheduled gate aims later by the shift that routing brings
  set aim [expr {$offset == 0.0 ? 0.0 : $offset + $offset_route_shift}]
  set achieved [expr {[hang_gate $gate [expr {$mean + $aim}] $offset $nets] - $mean}]
  puts $file [format "%-60s %+8.1f %+8.1f" [$gate getName] $offset $achieved]
}
close $file

# reg_clk tree brought to core_clk's insertion. Shift mode clocks both trees from one edge, so
# a short reg_clk tree made every path between the two a hold miss, each closed by its own hold
# buffers; a buffer chain at the reg_clk root takes the difference out once, at the tree
proc root_buffer {port master index} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set chain [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${port}_delay$index"]
  set output [odb::dbNet_create $::block "${port}_delay${index}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$chain findITerm A] connect $net
  [$chain findITerm Y] connect $output
  # beside the port, inside the core; legalizing spreads the chain
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * [$::block getDbUnitsPerMicron])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * [$::block getDbUnitsPerMicron])}]
  $chain setLocation $x $y
  $chain setPlacementStatus PLACED
}

set reg_pins [register_clock_pins reg_clk]
set core_mean [mean_of [register_clock_pins core_clk] slow]
set file [open $reports/cts_reg_clk.txt w]
puts $file [format "core_clk register mean at the slow corner %.1f ps" $core_mean]
puts $file [format "reg_clk register mean before %.1f ps" [mean_of $reg_pins slow]]
# each buffer adds about the same delay, so the chain stops at the count nearest the core mean
set index 0
set reg_mean [mean_of $reg_pins slow]
set step 0.0
while {$reg_mean + $step / 2.0 < $core_mean} {
  root_buffer $reg_clock_port $reg_clock_buffer $index
  estimate_parasitics -placement
  incr index
  set step [expr {[mean_of $reg_pins slow] - $reg_mean}]
  set reg_mean [expr {$reg_mean + $step}]
}
puts $file [format "reg_clk register mean after %d buffers %.1f ps" $index [mean_of $reg_pins slow]]
close $file
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $reports/cts_before_repair.txt

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $reports/cts.txt
report_clock_tree $reports/cts_tree.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format end -scene fast >> $reports/cts_paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_paths.txt

write_db $flow_out/cts.odb
