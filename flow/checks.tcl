set block [ord::get_db_block]
set check_failures 0

proc check_fail {check text} {
  incr ::check_failures
  puts "FLOW CHECK FAIL $check: $text"
}

# constraints
# the SDC is read once more with its object queries traced, because a pattern that matches
# nothing is only a warning; a query with -quiet may come back empty
proc check_query {command code result operation} {
  set options {}
  set patterns {}
  set whole 0
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -quiet { return }
      -of_objects { set whole 1; incr index }
      -filter - -hsc { lappend options $word [lindex $words [incr index]] }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  set query [lindex $command 0]
  if {$whole} {
    if {![llength $result]} {
      lappend ::unmatched $command
    }
    return
  }
  foreach pattern $patterns {
    if {![llength [$query -quiet {*}$options $pattern]]} {
      lappend ::unmatched [concat $query $options [list $pattern]]
    }
  }
}

set unmatched {}
set queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  lappend queries [namespace origin $query]
}
foreach query $queries {
  trace add execution $query leave check_query
}
set read_failed [catch {read_sdc $func_sdc} message]
foreach query $queries {
  trace remove execution $query leave check_query
}
if {$read_failed} {
  check_fail constraints "$func_sdc could not be read: $message"
}
foreach query [lsort -unique $unmatched] {
  check_fail constraints "$query in $func_sdc matches nothing"
}

# unconstrained endpoints
# scan inputs stay open until the chains are stitched after this placement; an endpoint that
# check_setup lists but that a path delay exception times (the reset synchronizers) counts as constrained.
# An open pin's net comes back as nothing or as NULL, depending on the tool
if {[catch {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  set listed 0
  set expected 0
  set names 0
  set waiting 0
  set open {}
  foreach line [split $report \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> expected]} {
      set listed 1
      continue
    }
    if {!$listed || ![regexp {^\s+(\S.*)$} $line -> name]} continue
    set name [string trim $name]
    incr names
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[string match */SI $name] && $net in {"" NULL}} {
      incr waiting
      continue
    }
    set object [expr {[llength $pin] ? $pin : [get_ports -quiet $name]}]
    if {![llength $object]} {
      error "endpoint $name not found"
    }
    if {![llength [find_timing_paths -to $object -path_delay max]]} {
      lappend open $name
    }
  }
  if {$names != $expected} {
    error "check_setup counted $expected and listed $names"
  }
} message]} {
  check_fail endpoints "the check could not run: $message"
} else {
  foreach name [lrange $open 0 19] {
    check_fail endpoints "$name is unconstrained in func mode"
  }
  if {[llength $open] > 20} {
    check_fail endpoints "[expr {[llength $open] - 20}] more unconstrained endpoints"
  }
  puts "flow checks: $expected endpoints without a check, $waiting of them scan inputs before the stitch, [llength $open] open"
}

# macros: fixed, inside the core, apart from each other
if {[catch {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      check_fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      set dbu [$block getDbUnitsPerMicron]
      check_fail macros [format "%s at (%.3f %.3f) (%.3f %.3f) um leaves the core" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach other $macros {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        check_fail macros "$name overlaps $other_name"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $macros]} {
    check_fail macros "no macro found"
  }
} message]} {
  check_fail macros "the check could not run: $message"
}

# supplies
# every supply pin on VDD or VSS, and each grid whole; cells are not on their rows before
# detailed placement, so the grid is checked as at the floorplan
if {[catch {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $loose 0 19] {
    check_fail supplies "$pin is not on its supply net"
  }
  if {[llength $loose] > 20} {
    check_fail supplies "[expr {[llength $loose] - 20}] more supply pins off their nets"
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getBTerms]]} {
      check_fail supplies "$supply is missing, not special or has no block pin"
    } elseif {[catch {check_power_grid -net $supply -floorplanning} message]} {
      check_fail supplies "the $supply grid is not whole: $message"
    }
  }
} message]} {
  check_fail supplies "the check could not run: $message"
}

if {$check_failures} {
  puts "flow checks: $check_failures failed"
  exit 1
}
puts "flow checks: all passed"
