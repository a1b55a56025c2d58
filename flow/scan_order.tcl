source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# func mode, since the scan enable's repair below leaves it at its func value
open_stage cts corners
set block [ord::get_db_block]
set reports $flow_out/reports
file mkdir $reports

set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [llength [inputs_of $inst]] == 1 && [output_of $inst] ne ""}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock tree above each register; a net's parent is the net on the clock input of its driver, a buffer, inverter or clock gate
set parent {}
set port_of {}
proc climb {net} {
  set path {}
  while {1} {
    set name [$net getName]
    if {[dict exists $::port_of $name]} break
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan order: clock net $name has no driver"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan order: no clock input on [$driver getName]"
    }
    set up [$input getNet]
    dict set ::parent $name [$up getName]
    set net $up
  }
  if {[dict exists $::port_of $name]} {
    set port [dict get $::port_of $name]
  }
  foreach name $path {
    dict set ::port_of $name $port
  }
  return $port
}

# scan flops by clock and leaf, with their fast-corner clock arrival
set domain {}
set leaf_flops {}
set arrival {}
set place {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set clock [climb $leaf]
  if {$clock ni [list $core_clock_port $reg_clock_port]} {
    error "scan order: [$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
  dict lappend leaf_flops [$leaf getName] $inst
  dict set arrival $inst [clock_arrival [get_pins "[$inst getName]/CLK"] fast]
  dict set place $inst [centre $inst]
}

# a synchronizer's first stage takes its data, through repeaters at most, from a flop of the
# other clock or from an asynchronous input
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::async_inputs}]
    }
    set source [driver_of $net]
    if {$source eq ""} {
      return 0
    }
    if {[dict exists $::domain $source]} {
      return [expr {[dict get $::domain $source] ne $clock}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[lindex [inputs_of $source] 0] getNet]
  }
  return 0
}

# tree children and the mean arrival under each net
set children {}
dict for {leaf flops} $leaf_flops {
  set net $leaf
  while {[dict exists $parent $net]} {
    set up [dict get $parent $net]
    if {![dict exists $children $up] || $net ni [dict get $children $up]} {
      dict lappend children $up $net
    }
    set net $up
  }
}

set mean_under {}
proc mean_under {net} {
  if {[dict exists $::mean_under $net]} {
    return [dict get $::mean_under $net]
  }
  set sum 0.0
  set count 0
  if {[dict exists $::leaf_flops $net]} {
    foreach flop [dict get $::leaf_flops $net] {
      set sum [expr {$sum + [dict get $::arrival $flop]}]
      incr count
    }
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lassign [mean_under $child] mean size
      set sum [expr {$sum + $mean * $size}]
      incr count $size
    }
  }
  set result [list [expr {$count ? $sum / $count : 0.0}] $count]
  dict set ::mean_under $net $result
  return $result
}

# leaves in tree order: each net's own registers, then its branches from the latest mean arrival to
# the earliest, so that a chain mostly steps to a leaf clocked no later than the one it leaves and
# its shift path gains hold slack rather than losing it
proc leaves_in_order {net} {
  set order {}
  if {[dict exists $::leaf_flops $net]} {
    lappend order $net
  }
  if {[dict exists $::children $net]} {
    set branches [lmap child [dict get $::children $net] { list $child [lindex [mean_under $child] 0] }]
    foreach entry [lsort -real -decreasing -index 1 $branches] {
      lappend order {*}[leaves_in_order [lindex $entry 0]]
    }
  }
  return $order
}

# registers of one leaf by nearest neighbour, entered at the one nearest the last register placed
proc walk {flops from} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    if {$from ne ""} {
      lassign $from fx fy
      for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [dict get $::place [lindex $flops $index]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    set from [dict get $::place $flop]
  }
  return $order
}

proc domain_order {port} {
  set root [[[$::block findBTerm $port] getNet] getName]
  set order {}
  set from ""
  foreach leaf [leaves_in_order $root] {
    set flops [walk [dict get $::leaf_flops $leaf] $from]
    lappend order {*}$flops
    set from [dict get $::place [lindex $flops end]]
  }
  return $order
}

# chains as equal cuts of the tree order; cuts go to the scan ports from west to east by the mean
# x of their registers, so that the port wires stay short
proc cut {order count} {
  set total [llength $order]
  set pieces {}
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set size [expr {$total / $count + ($piece < $total % $count)}]
    set members [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex [dict get $::place $flop] 0]}]
    }
    lappend pieces [list $members [expr {$sum / $size}]]
  }
  lmap piece [lsort -real -index 1 $pieces] { lindex $piece 0 }
}

# no chain ends on a synchronizer's first stage: the last register of the chain that may end it
# moves to the end, which keeps it within its leaf
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![first_stage $flop [dict get $::domain $flop]]} {
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "scan order: every flop of a chain is a synchronizer's first stage"
}

set chains {}
foreach chain [concat [cut [domain_order $core_clock_port] $core_chains] [cut [domain_order $reg_clock_port] $reg_chains]] {
  lappend chains [settle_end $chain]
}

# the chains as stitched after placement, traced through repeaters, for the comparison
proc next_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          set out [[output_of [$iterm getInst]] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return ""
}

proc traced_chain {index} {
  set chain {}
  set flop [next_flop [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne "" && [llength $chain] <= [dict size $::domain]} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    set flop [expr {$net eq "NULL" ? "" : [next_flop $net]}]
  }
  return $chain
}

# leaf changes, changes to a later leaf, and register-to-register distance along a chain
proc measure {chain} {
  set changes 0
  set later 0
  set length 0
  set leaves {}
  set previous ""
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict set leaves $leaf 1
    if {$previous ne ""} {
      if {$leaf ne [[[$previous findITerm CLK] getNet] getName]} {
        incr changes
        if {[dict get $::arrival $flop] > [dict get $::arrival $previous]} {
          incr later
        }
      }
      lassign [dict get $::place $previous] x1 y1
      lassign [dict get $::place $flop] x2 y2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set previous $flop
  }
  list [dict size $leaves] $changes $later [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

set before {0 0 0.0}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [measure [traced_chain $index]] - changes later length
  set before [list [expr {[lindex $before 0] + $changes}] [expr {[lindex $before 1] + $later}] \
    [expr {[lindex $before 2] + $length}]]
}

# restitch: every scan input and scan output leaves its net first, then the chains are joined
# again. A scan input keeps its port buffer and a scan output the buffer that drives it. Repeaters
# that served only the old scan nets, hold buffers of the tree stage included, are left without
# loads and removed
proc scan_source {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

proc scan_sink {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && [is_repeater $driver] && [loads_of $net] == 1} {
      return [lindex [inputs_of $driver] 0]
    }
  }
  return $bterm
}

set sources {}
set sinks {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend sources [scan_source "scan_in\[$index\]"]
  lappend sinks [scan_sink "scan_out\[$index\]"]
}

set loose {}
foreach flop [dict keys $domain] {
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend loose [[$si getNet] getName]
    $si disconnect
  }
}
foreach sink $sinks {
  if {[$sink getNet] ne "NULL"} {
    lappend loose [[$sink getNet] getName]
    $sink disconnect
  }
}

set index 0
foreach chain $chains {
  set net [lindex $sources $index]
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set name "scan_${index}_$position"
      while {[$block findNet $name] ne "NULL"} {
        append name _order
      }
      $qn connect [odb::dbNet_create $block $name]
    }
    set net [$qn getNet]
    incr position
  }
  [lindex $sinks $index] connect $net
  incr index
}

set removed 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net]} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  if {![is_repeater $driver] || [$net getSigType] eq "CLOCK"} continue
  set input [[lindex [inputs_of $driver] 0] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend loose [$input getName]
  }
}
puts "scan order: $removed repeaters of the old scan nets removed"

# new scan nets buffered; every cell already placed keeps its site, so the tree and the
# registers stay where the tree was built for them
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
estimate_parasitics -placement
repair_design_enable_free {*}$::env(PNR_PORT_REPAIR_OPTIONS)
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

set report [open $reports/scan_order.txt w]
puts $report [format "%-6s %-8s %7s %7s %8s %8s %10s  %s" chain clock flops leaves changes later "length um" "first, last"]
set after {0 0 0.0}
set index 0
foreach chain $chains {
  lassign [measure $chain] leaves changes later length
  set after [list [expr {[lindex $after 0] + $changes}] [expr {[lindex $after 1] + $later}] [expr {[lindex $after 2] + $length}]]
  puts $report [format "%-6d %-8s %7d %7d %8d %8d %10.1f  %s, %s" $index [dict get $domain [lindex $chain 0]] [llength $chain] \
    $leaves $changes $later $length [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts $report [format "leaf changes %d, to a later leaf %d, register distance %.1f um; stitched by placement %d, %d, %.1f um" \
  {*}$after {*}$before]
puts $report "repeaters of the old scan nets removed: $removed"
close $report
puts [read [open $reports/scan_order.txt]]

estimate_parasitics -placement
report_stage $reports/scan_order_timing.txt
report_clock_tree $reports/scan_order_tree.txt

write_db $flow_out/scan_order.odb
