source flow/settings.tcl

set sides {
  west  {axi_rd_* core_clk core_rst_n}
  east  {axi_wr_*}
  north {reg_* irq}
  south {scan_*}
}

proc side_of {box die} {
  set found {}
  if {[$box xMin] <= [$die xMin]} { lappend found west }
  if {[$box xMax] >= [$die xMax]} { lappend found east }
  if {[$box yMin] <= [$die yMin]} { lappend found south }
  if {[$box yMax] >= [$die yMax]} { lappend found north }
  return $found
}

proc wanted_side {name} {
  dict for {side patterns} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

proc measure {} {
  if {![file readable $::env(CHECK_DB)]} {
    error "cannot read $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # every shape of a pin must touch the edge of its interface
  set count {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted [wanted_side $name]
    set found {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend found {*}[side_of $box $die]
      }
    }
    set found [lsort -unique $found]
    if {$wanted eq "" || $found ne [list $wanted]} {
      lappend wrong "$name on {$found}, wanted {$wanted}"
    } else {
      dict incr count $wanted
    }
  }
  if {![dict size $count] && ![llength $wrong]} {
    error "no signal pins in $::env(CHECK_DB)"
  }
  set tally [lmap side {west east north south} { format "%s %d" $side [expr {[dict exists $count $side] ? [dict get $count $side] : 0}] }]
  set verdict [expr {[llength $wrong] ? "FAIL" : "PASS"}]
  puts [format "%s pins: %d signal pins on their interface edges (%s), %d elsewhere%s" $verdict \
    [tcl::mathop::+ 0 {*}[dict values $count]] [join $tally ", "] [llength $wrong] \
    [expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]]
  return $verdict
}

if {[catch measure verdict]} {
  puts "FAIL pins: the check could not run: $verdict"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
