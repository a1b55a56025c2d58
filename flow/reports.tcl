# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc register_clock_pins {clock} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers that take or drive the axi ports
proc port_registers {} {
  set found {}
  set inputs [get_ports {axi_rd_* axi_wr_*} -filter "direction == input"]
  set outputs [get_ports {axi_rd_* axi_wr_*} -filter "direction == output"]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set found [get_full_name [$pin instance]] 1
  }
  set pins {}
  foreach name [dict keys $found] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

# insertion at every register, the port registers against the mean, and each memory's clock pin
proc report_clock_tree {file} {
  set out [open $file w]
  set ports [port_registers]
  set worst_port 0.0
  foreach corner {slow fast} {
    foreach clock {core_clk reg_clk} {
      set times [lmap pin [register_clock_pins $clock] { clock_arrival $pin $corner }]
      lassign [stats $times] low high mean
      puts $out [format "%-5s %-9s registers %6d  insertion %6.1f to %6.1f  mean %6.1f  skew %5.1f ps" \
        $corner $clock [llength $times] $low $high $mean [expr {$high - $low}]]
      if {$clock eq "core_clk"} {
        set core_mean($corner) $mean
      }
    }
    set gaps [lmap pin $ports { expr {[clock_arrival $pin $corner] - $core_mean($corner)} }]
    lassign [stats $gaps] low high
    set worst_port [expr {max($worst_port, abs($low), abs($high))}]
    puts $out [format "%-5s axi port registers %d  from the mean %+6.1f to %+6.1f ps" $corner [llength $ports] $low $high]
  }
  puts $out [format "axi port registers within %.1f ps of the mean: worst %.1f ps" $::port_clock_window $worst_port]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts $out [format "memory %-44s %-4s slow %6.1f (%+6.1f)  fast %6.1f (%+6.1f) ps" [$inst getName] \
        [[$iterm getMTerm] getName] [clock_arrival $pin slow] [expr {[clock_arrival $pin slow] - $core_mean(slow)}] \
        [clock_arrival $pin fast] [expr {[clock_arrival $pin fast] - $core_mean(fast)}]]
    }
  }
  close $out
  return $worst_port
}

# slack, hold cells, threshold voltages and area
proc report_stage {file} {
  set out [open $file w]
  puts $out [format "setup slow  wns %8.1f  tns %10.1f ps" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  puts $out [format "hold  fast  wns %8.1f  tns %10.1f ps" [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  puts $out [format "hold  slow  wns %8.1f  tns %10.1f ps" [worst_slack -min -scene slow] [total_negative_slack -min -scene slow]]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $out [format "cells %d  area %.1f um2" $cells $cell_area]
  puts $out [format "slvt %d cells, %.1f%% (limit %.0f%%)" $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $::slvt_share}]]
  puts $out [format "hold cells %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] [expr {100 * $::hold_area_share}]]
  close $out
}
