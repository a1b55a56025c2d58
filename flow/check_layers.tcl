source flow/settings.tcl

set top_signal_layer M7

# the highest routing layer that a wire shape or via of the net reaches
proc top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in $layer_ops} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

proc measure {} {
  if {![file readable $::env(CHECK_DB)]} {
    error "cannot read $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set limit [[[ord::get_db_tech] findLayer $::top_signal_layer] getRoutingLevel]

  set routed 0
  set high {}
  set levels {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set level [top_level $wire]
    dict incr levels $level
    if {$level > $limit} {
      lappend high [$net getName]
    }
  }
  if {$routed == 0} {
    error "no routed signal net in $::env(CHECK_DB)"
  }
  set top [tcl::mathfunc::max {*}[dict keys $levels]]
  set top_name [[[ord::get_db_tech] findRoutingLayer $top] getName]
  set verdict [expr {[llength $high] ? "FAIL" : "PASS"}]
  puts [format "%s layers: %d routed signal nets, highest layer %s (%d nets on it), %d above %s%s" $verdict $routed \
    $top_name [dict get $levels $top] [llength $high] $::top_signal_layer \
    [expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]]
  return $verdict
}

if {[catch measure verdict]} {
  puts "FAIL layers: the check could not run: $verdict"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
