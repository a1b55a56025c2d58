source flow/settings.tcl
source flow/reports.tcl

# worst setup slack at SS and worst hold slack at FF of each memory path class and loop, in func
# mode, on a routed database with the parasitics given, or on a placed one with none
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "eco"}]
set slow_spef $::env(CLASS_SLOW_SPEF)
set fast_spef $::env(CLASS_FAST_SPEF)
set output $::env(CLASS_REPORT)
set ::clock_tree_built [expr {$slow_spef ne ""}]
open_stage $stage corners func

# a placed database is read with placement estimates and ideal clocks
if {$slow_spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set_propagated_clock [all_clocks]
}

set input_staging {u_gather_reader.g_bank[*].u_stage.u_macro}
set output_staging {u_writer.g_bank[*].u_stage.u_macro}
set keystream_fifo {u_keystream.u_fifo.u_macro_*}
set contexts {u_walker.u_context.u_macro}
set descriptors {u_walker.u_descriptors.u_macro}
set aes_state {u_keystream.g_unit[*].u_aes.state[*]*}
set key_loop {u_keystream.g_unit[*].u_aes.round_key[*]*}
set pack_loop {u_aligner.u_pack.fill[*]* u_aligner.u_pack.residual[*]*}
set slot_loop {u_walker.parse_slot_next[*]*}

# class name, then -from and -to patterns (cells); an empty pattern leaves that side open
set classes [list \
  [list "input staging read into the bank mux and XOR" $input_staging {}] \
  [list "R capture into input staging" {} $input_staging] \
  [list "aligner into output staging" {} $output_staging] \
  [list "output staging read to the write port" $output_staging {}] \
  [list "keystream FIFO read" $keystream_fifo {}] \
  [list "keystream FIFO write" {} $keystream_fifo] \
  [list "context read" $contexts {}] \
  [list "context write-back" {} $contexts] \
  [list "descriptor read" $descriptors {}] \
  [list "descriptor write" {} $descriptors] \
  [list "AES round loop" $aes_state $aes_state] \
  [list "AES key schedule loop" $key_loop $key_loop] \
  [list "aligner fill-level loop" $pack_loop $pack_loop] \
  [list "walker ring slot counter" $slot_loop $slot_loop] \
  [list "AXI read port inputs" {ports axi_rd_* input} {}] \
  [list "AXI read port outputs" {} {ports axi_rd_* output}] \
  [list "AXI write port inputs" {ports axi_wr_* input} {}] \
  [list "AXI write port outputs" {} {ports axi_wr_* output}] \
  [list "register port inputs" {ports {reg_req reg_write reg_addr* reg_wdata*} input} {}] \
  [list "register port outputs" {} {ports {reg_rdata* reg_ack irq} output}]]

# a pattern is cells, or the word ports with port names and their direction
proc objects {pattern} {
  if {[lindex $pattern 0] eq "ports"} {
    set found [get_ports -filter "direction == [lindex $pattern 2]" [lindex $pattern 1]]
  } else {
    set found [get_cells $pattern]
  }
  if {![llength $found]} { error "path classes: $pattern matches nothing" }
  return $found
}

proc worst {kind scene from to} {
  set args [list -path_delay $kind -scene $scene -group_path_count 1 -sort_by_slack]
  if {[llength $from]} {
    lappend args -from [objects $from]
  }
  # scan inputs are left out: they are timed in shift mode, and before the chains are ordered their
  # long nets would stand for every class
  if {[llength $to]} {
    set ends [objects $to]
    if {[lindex $to 0] ne "ports"} {
      set ends [get_pins -of_objects $ends -filter "direction == input && name != SI && name != SE"]
    }
    lappend args -to $ends
  }
  set best ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} {
    error "path classes: no path from {$from} to {$to}"
  }
  return $best
}

set out [open $output w]
puts $out "func mode, $stage[expr {$slow_spef eq "" ? " (placement estimates)" : ""}], setup at SS and hold at FF, slack in ps"
puts $out [format "%-46s %8s %8s  %s" class setup hold "worst setup path"]
foreach class $classes {
  lassign $class name from to
  lassign [worst max slow $from $to] setup start end
  lassign [worst min fast $from $to] hold
  puts $out [format "%-46s %+8.1f %+8.1f  %s -> %s" $name $setup $hold $start $end]
}
close $out
puts [read [open $output]]
