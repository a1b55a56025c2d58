source flow/settings.tcl

set hold_limit 9.0
set slvt_limit 25.0
set utilization_target [expr {100.0 * $utilization}]
set outline_ratio $aspect
set outline_tolerance 1.0

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc measure {} {
  if {![file readable $::env(CHECK_DB)]} {
    error "cannot read $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # hold buffers are the cells that repair_timing -hold inserted: it names each one hold<N>, and the
  # flow gives it no other prefix; hold repair runs at the fast corner in every stage
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  set hold_strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $master]}]
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_of $master]}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend hold_strays "[$inst getName] [$master getName]"
      }
      incr hold_cells
      set hold_area [expr {$hold_area + [area_of $master]}]
    }
  }
  if {$cells == 0 || $cell_area <= 0} {
    error "no standard cells in $::env(CHECK_DB)"
  }

  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set die [$block getDieArea]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  set core_ratio [expr {double([$core dy]) / [$core dx]}]
  set ratio_miss [expr {100.0 * abs($ratio / $::outline_ratio - 1.0)}]

  set verdict [expr {$hold_share < $::hold_limit && ![llength $hold_strays] && $slvt_share <= $::slvt_limit &&
                     $ratio_miss <= $::outline_tolerance ? "PASS" : "FAIL"}]
  puts [format "%s area: hold buffers %d cells %.1f um2, %.2f%% of %.1f um2 standard-cell area (limit %.0f%%)%s,\
    SLVT %d of %d cells %.1f%% (limit %.0f%%), utilization %.1f%% (target %.0f%%, reported only),\
    outline height/width %.4f, %.2f%% from %.1f (limit %.0f%%), core %.4f" \
    $verdict $hold_cells $hold_area $hold_share $cell_area $::hold_limit \
    [expr {[llength $hold_strays] ? ", not buffers: [lrange $hold_strays 0 3]" : ""}] \
    $slvt $cells $slvt_share $::slvt_limit $utilization $::utilization_target \
    $ratio $ratio_miss $::outline_ratio $::outline_tolerance $core_ratio]
  return $verdict
}

if {[catch measure verdict]} {
  puts "FAIL area: the check could not run: $verdict"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
