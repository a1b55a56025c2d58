source flow/settings.tcl
open_stage pdn 0

set db [ord::get_db]
set block [ord::get_db_block]

set twins {}
foreach {plain scan} $scan_flops {
  dict set twins $plain $scan
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the scan flop has two pins more than its plain twin, which swapMaster refuses, so each flop is
# made anew under its own name, with its nets, place and region group
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} continue
  if {![string match DFF* $kind] && ![string match DHL* $kind] && ![string match DLL* $kind]} continue
  if {![dict exists $twins $kind]} {
    lappend kept "$master [$inst getName]"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ne "NONE"} {
    $scan setLocation $x $y
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped"
if {[llength $kept]} {
  error "scan swap: flops without a scan twin: [lrange $kept 0 9]"
}
write_db $flow_out/scan_swap.odb
