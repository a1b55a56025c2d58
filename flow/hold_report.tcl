source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# hold buffers by the class of the endpoint they delay: cross-tree (launched from the other clock
# tree, which only shift mode times for hold), scan SI, macro inputs, and other. Shift mode is
# loaded, because it times every class at once
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "eco"}]
open_stage $stage corners shift
set block [ord::get_db_block]
set reports $flow_out/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# the clock port that a register's clock pin descends from, through buffers, inverters and gates
set tree_of_net {}
proc tree_of {net} {
  set start $net
  if {[dict exists $::tree_of_net $start]} {
    return [dict get $::tree_of_net $start]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  if {$port eq ""} {
    error "hold report: no clock port above net [$start getName]"
  }
  dict set ::tree_of_net $start $port
  return $port
}

proc register_tree {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [tree_of [$iterm getNet]]
    }
  }
  return ""
}

# endpoints reached from a buffer's output through combinational cells
proc endpoints_of {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] && [llength $found] < 200} {
    set queue [lassign $queue current]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend found $load
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
      foreach bterm [[$out getNet] getBTerms] {
        lappend found $bterm
      }
    }
  }
  return $found
}

# the launching tree of the worst hold path into an endpoint, at the fast corner
set launch_of {}
proc launch_tree {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::launch_of $name]} {
    return [dict get $::launch_of $name]
  }
  set tree ""
  set paths [find_timing_paths -to [get_pins $name] -path_delay min -scene fast -group_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set tree port
    } else {
      set tree [register_tree [$::block findInst [get_full_name [$start instance]]]]
    }
  }
  dict set ::launch_of $name $tree
  return $tree
}

set classes {cross-tree "scan SI" "macro inputs" other}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set cell_area 0.0
set macro_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set class other
  set endpoints [endpoints_of $inst]
  set pins {}
  foreach endpoint $endpoints {
    if {[string match *dbBTerm* $endpoint]} continue
    lappend pins $endpoint
  }
  set macros {}
  foreach pin $pins {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend macros [regsub {\[[0-9]+\]} [[$pin getInst] getName] {[*]}]
    }
  }
  if {[llength $macros]} {
    set class "macro inputs"
    set group [lindex [lsort -unique $macros] 0]
    dict incr macro_count $group
  } elseif {[llength $pins] && ![llength [lsearch -all -inline -not -exact [lmap pin $pins { [$pin getMTerm] getName }] SI]]} {
    set class "scan SI"
  } else {
    foreach pin $pins {
      set launch [launch_tree $pin]
      if {$launch ne "" && $launch ne "port" && $launch ne [register_tree [$pin getInst]]} {
        set class cross-tree
        break
      }
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + [area_of $master]}]
}

set out [open $reports/hold_classes_$stage.txt w]
puts $out [format "hold buffers of %s by endpoint class, standard-cell area %.1f um2" $stage $cell_area]
puts $out [format "%-14s %7s %10s %8s" class cells "area um2" "share"]
set total_count 0
set total_area 0.0
foreach class $classes {
  puts $out [format "%-14s %7d %10.1f %7.2f%%" $class $count($class) $area($class) [expr {100.0 * $area($class) / $cell_area}]]
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $out [format "%-14s %7d %10.1f %7.2f%%" total $total_count $total_area [expr {100.0 * $total_area / $cell_area}]]
dict for {group cells} $macro_count {
  puts $out [format "  macro inputs of %-40s %5d cells" $group $cells]
}
close $out
puts [read [open $reports/hold_classes_$stage.txt]]
