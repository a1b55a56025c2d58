source flow/settings.tcl
set ::clock_tree_built 1

set stage $::env(VIEW_STAGE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_INPUT)
set output $::env(HANDOFF_OUTPUT)

# one corner a session in OpenROAD, as sign-off resolves at_mean_arrival. With the three corners
# loaded together the pick was the register nearest the mean at all of them, and the router's timer
# picked other registers than sign-off even with one corner a session. Either pick shares another
# clock path with the capturing registers than sign-off's does. The clock gates are read as
# sign-off reads them, or in shift mode the gated registers' arrivals would move the mean
suppress_message STA 1212
define_corners $corner
set copies $::env(HANDOFF_DIR)/libraries_[pid]
foreach lib [without_gate_condition [corner_libraries $corner] $copies] {
  read_liberty -corner $corner $lib
}
file delete -force $copies

# the routed DEF, since OpenROAD can't read the router's database
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $flow_out/$stage.def
read_spef -corner $corner $::env(HANDOFF_DIR)/${top}_$corner.spef
read_sdc $sdc

set file [open $sdc]
set text [read $file]
close $file

# reference pin of each clock named by at_mean_arrival
set resolved {}
set names {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at $name: $report"
  }
  set offset [expr {($early + $late) / 2.0 - [mean_clock_arrival $clock $corner]}]
  puts [format "%s %s: %s, %+.2f ps from the mean" $corner $clock $name $offset]
  dict set resolved $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
  lappend names $name
}
if {![dict size $resolved]} {
  error "$sdc calls no at_mean_arrival"
}

# the grade's values from the environment written in, since the chip's session has no such variables
foreach {use variable} [regexp -all -inline {\$::env\((\w+)\)} $text] {
  if {![info exists ::env($variable)]} {
    error "$sdc reads $variable from the environment, which does not set it"
  }
  dict set resolved $use $::env($variable)
  puts "$variable: $::env($variable)"
}

# the port delays as the timer holds them must name exactly these pins
set written $output.timer
write_sdc $written
set file [open $written]
set held {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]] {
  lappend held $name
}
close $file
file delete $written
if {[lsort -unique $held] ne [lsort -unique $names]} {
  error "the timer holds reference pins [lsort -unique $held], at_mean_arrival gave [lsort -unique $names]"
}

# the constraint text with the source line of those procedures gone and each call replaced
set lines [list "# written by flow/handoff_sdc.tcl from $sdc with the reference pins of the routed layout at $corner"]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
  lappend lines [string map $resolved $line]
}
set text [regsub -all {\n{3,}} [join $lines \n]\n "\n\n"]
foreach word {at_mean_arrival /opt/signoff ::env( $env(} {
  if {[string first $word $text] >= 0} {
    error "$word is left in the constraints for $output"
  }
}

set file [open $output.new w]
puts -nonewline $file $text
close $file
file rename -force $output.new $output
puts "wrote $output"
