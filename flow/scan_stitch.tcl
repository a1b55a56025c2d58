source flow/settings.tcl
open_stage spares 0
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} break
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return ""
}

# a synchronizer's first stage takes its data, through buffers and inverters at most, from a flop
# of the other clock or from an asynchronous input
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::async_inputs}]
    }
    set source [driver $net]
    if {$source eq ""} {
      return 0
    }
    set inst [$source getInst]
    if {[dict exists $::domain $inst]} {
      return [expr {[dict get $::domain $inst] ne $clock}]
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni [list $core_clock_port $reg_clock_port]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
  dict lappend flops $clock [list $inst {*}[centre $inst]]
}
set last_ok {}
set first_stages 0
dict for {inst clock} $domain {
  set ok [expr {![first_stage $inst $clock]}]
  dict set last_ok $inst $ok
  incr first_stages [expr {!$ok}]
}

# each clock's flops are cut into strips of equal count from west to east; a chain runs north along
# the west half of its strip and back south along the east half, so it starts and ends at the south edge
proc strips {entries count} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set size [expr {$total / $count + ($strip < $total % $count)}]
    set members [lrange $entries $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
  }
  return $chains
}

# no chain ends on a synchronizer's first stage: the last flop that may end it moves to the end
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[dict get $::last_ok [lindex $chain $index]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "scan stitch: every flop of a chain is a synchronizer's first stage"
}

set chains [concat [strips [dict get $flops $core_clock_port] $core_chains] \
                   [strips [dict get $flops $reg_clock_port] $reg_chains]]

proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block $name]
  }
  $iterm getNet
}

file mkdir $flow_out/reports
set report [open $flow_out/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first, last"]
set index 0
foreach chain $chains {
  set chain [settle_end $chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $flop "scan_${index}_$position"]
    incr position
  }

  # the scan output leaves its constant and takes the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  puts $report [format "%-6d %-8s %7d  %s, %s" $index [dict get $domain [lindex $chain 0]] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts $report "synchronizer first stages, kept off the chain ends: $first_stages"
close $report

write_db $flow_out/scan_stitch.odb
