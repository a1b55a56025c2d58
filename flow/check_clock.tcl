source flow/settings.tcl

set insertion_limit 350.0
set skew_limit 80.0
set offset_tolerance 15.0

# rise arrival of a clock (core_clk unless named) at a clock pin in ps, late or nominal (midway
# between the early and late derates); empty where it does not arrive
proc arrival {pin corner {kind nominal} {optional 0} {clock core_clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {$kind eq "late" ? $late : ($early + $late) / 2.0}]
  }
  if {$optional && [regexp {\(\S+ \^\) r} $text]} {
    return ""
  }
  error "no $clock arrival at [get_full_name $pin] ($corner): $text"
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc loads_of {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc measure {} {
  foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_corner_libraries
  read_db $::env(CHECK_DB)
  read_sdc $::func_sdc
  source $::platform/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(CHECK_SPEF)
  read_spef -corner fast $::env(CHECK_SPEF)
  set block [ord::get_db_block]

  # sinks: register clock pins and every memory clock pin
  set registers {}
  set memories {}
  set sinks {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $pin
      lappend sinks $pin
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend memories $pin
        lappend sinks $pin
      }
    }
  }
  if {[llength $registers] < 1000} {
    error "only [llength $registers] core_clk registers found"
  }

  # insertion at every sink; a memory clocked from another tree counts as a miss
  set worst_insertion 0.0
  set worst_sink ""
  set strays {}
  foreach pin $sinks {
    set time [arrival $pin slow late 1]
    if {$time eq ""} {
      lappend strays [get_full_name $pin]
      continue
    }
    if {$time > $worst_insertion} {
      set worst_insertion $time
      set worst_sink [get_full_name $pin]
    }
  }

  # offsets as the schedule asks for them, against the mean of all core_clk registers
  set ::intents {}
  proc ::clock_offset {pattern offset} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "schedule entry $pattern matches no cell"
    }
    foreach cell $cells {
      dict set ::intents [get_full_name $cell] $offset
    }
  }
  foreach {pattern offset} $::clock_offsets {
    ::clock_offset $pattern $offset
  }
  if {![dict size $::intents]} {
    error "the grade's clock schedule holds no offset"
  }
  foreach corner {slow fast} {
    set register_mean($corner) [mean [lmap pin $registers { arrival $pin $corner }]]
  }
  set scheduled {}
  set worst_offset 0.0
  set offsets {}
  dict for {name intent} $::intents {
    set loads [loads_of [$block findInst $name]]
    set achieved [expr {[mean [lmap pin $loads { arrival $pin slow }]] - $register_mean(slow)}]
    set miss [expr {abs($achieved - $intent)}]
    set worst_offset [expr {max($worst_offset, $miss)}]
    lappend offsets [format "%+.1f/%+.0f" $achieved $intent]
    set fast [expr {[mean [lmap pin $loads { arrival $pin fast }]] - $register_mean(fast)}]
    puts [format "offset %-60s intent %+5.1f  achieved SS %+6.1f  FF %+6.1f ps" $name $intent $achieved $fast]
    if {$intent != 0} {
      foreach pin $loads {
        dict set scheduled [get_full_name $pin] 1
      }
    }
  }

  # the reg_clk tree, whose root chain aims at the core_clk register mean
  set reg_pins [all_registers -clock reg_clk -edge_triggered -clock_pins]
  if {![llength $reg_pins]} {
    error "no reg_clk registers found"
  }
  foreach corner {slow fast} {
    set reg_offset($corner) [expr {[mean [lmap pin $reg_pins { arrival $pin $corner nominal 0 reg_clk }]] - $register_mean($corner)}]
  }
  puts [format "offset %-60s intent %+5.1f  achieved SS %+6.1f  FF %+6.1f ps" "reg_clk registers" 0.0 $reg_offset(slow) $reg_offset(fast)]

  # skew over every sink that the schedule leaves alone, memory clock pins included; a memory on
  # another tree is already a miss above
  set times {}
  set unscheduled_registers 0
  foreach pin $registers {
    if {![dict exists $scheduled [get_full_name $pin]]} {
      lappend times [arrival $pin slow]
      incr unscheduled_registers
    }
  }
  set unscheduled_memories {}
  foreach pin $memories {
    if {[dict exists $scheduled [get_full_name $pin]]} continue
    set time [arrival $pin slow nominal 1]
    if {$time ne ""} {
      lappend times $time
      lappend unscheduled_memories [format "%s %.1f" [get_full_name $pin] $time]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set register_times [lrange $times 0 [expr {$unscheduled_registers - 1}]]
  puts [format "unscheduled registers from %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
  foreach entry $unscheduled_memories {
    puts "unscheduled memory clock pin [lindex $entry 0] at [lindex $entry 1] ps at SS"
  }

  # registers that take or drive the axi ports, against the register mean at each corner
  set inputs [get_ports {axi_rd_* axi_wr_*} -filter "direction == input"]
  set outputs [get_ports {axi_rd_* axi_wr_*} -filter "direction == output"]
  set port_insts {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
    if {[llength $clock_pin]} {
      dict set port_insts [get_full_name $clock_pin] $clock_pin
    }
  }
  if {[dict size $port_insts] == 0} {
    error "no axi port registers found"
  }
  foreach corner {slow fast} {
    set port_gap($corner) 0.0
    foreach pin [dict values $port_insts] {
      set port_gap($corner) [expr {max($port_gap($corner), abs([arrival $pin $corner] - $register_mean($corner)))}]
    }
  }

  set verdict [expr {![llength $strays] && $worst_insertion <= $::insertion_limit && $skew <= $::skew_limit &&
                     $worst_offset <= $::offset_tolerance && $port_gap(slow) <= $::port_clock_window &&
                     $port_gap(fast) <= $::port_clock_window ? "PASS" : "FAIL"}]
  puts [format "%s clock: core_clk on extracted wires, %d of %d sinks without core_clk%s,\
    late insertion %.1f ps at %s (limit %.0f), nominal unscheduled skew %.1f ps over %d registers and %d memory clock pins (limit %.0f), offsets achieved/intent %s worst miss %.1f ps\
    (limit %.0f), %d axi port registers within %.1f ps of the mean at SS and %.1f ps at FF (limit %.0f)" \
    $verdict [llength $strays] [llength $sinks] [expr {[llength $strays] ? " ([join $strays {, }])" : ""}] \
    $worst_insertion $worst_sink $::insertion_limit $skew $unscheduled_registers [llength $unscheduled_memories] $::skew_limit \
    [join $offsets " "] $worst_offset $::offset_tolerance [dict size $port_insts] $port_gap(slow) \
    $port_gap(fast) $::port_clock_window]

  # each limit missed, on a line of its own
  set misses [list \
    [expr {[llength $strays] > 0}] "sinks without core_clk" \
    [expr {$worst_insertion > $::insertion_limit}] [format "insertion %.1f ps over %.0f" $worst_insertion $::insertion_limit] \
    [expr {$skew > $::skew_limit}] [format "unscheduled skew %.1f ps over %.0f" $skew $::skew_limit] \
    [expr {$worst_offset > $::offset_tolerance}] [format "offset %.1f ps from intent, over %.0f" $worst_offset $::offset_tolerance] \
    [expr {max($port_gap(slow), $port_gap(fast)) > $::port_clock_window}] \
      [format "axi port registers %.1f ps (SS) and %.1f ps (FF) from the mean, over %.0f" $port_gap(slow) $port_gap(fast) $::port_clock_window]]
  foreach {missed text} $misses {
    if {$missed} {
      puts "miss clock: $text"
    }
  }
  return $verdict
}

if {[catch measure verdict]} {
  puts "FAIL clock: the check could not run: $verdict"
  exit 2
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
