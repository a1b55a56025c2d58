source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# the scan flop that replaces each plain flop after the floorplan
proc scan_twin {master} {
  set name [$master getName]
  foreach {plain scan} $::scan_flops {
    if {[regsub "^${plain}_" $name "${scan}_" twin]} {
      return [$::db findMaster $twin]
    }
  }
  return ""
}

# area of the cells as they will stand once scan is in
proc cell_area {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$inst getName]]} continue
    set twin [scan_twin $master]
    set area [expr {$area + [master_area [expr {$twin ne "" ? $twin : $master}]]}]
  }
  return $area
}

proc find_macros {spec} {
  lassign $spec master pattern
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# macros by role, each list sorted by name so that bank 0 comes first
set input_banks [find_macros $input_staging]
set output_banks [find_macros $output_staging]
set fifo_halves [find_macros $keystream_fifo]
set context_macro [find_macros $contexts]
set descriptor_macro [find_macros $descriptors]
foreach {role list count} [list input_staging $input_banks 2 output_staging $output_banks 2 \
                             keystream_fifo $fifo_halves 2 contexts $context_macro 1 descriptors $descriptor_macro 1] {
  if {[llength $list] != $count} {
    error "floorplan: $count $role macros expected, [llength $list] found"
  }
}

# outline
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}
set logic_area [cell_area *]
set tap_master_area [master_area [$db findMaster $tap_master]]

# taps follow the outline, so the outline is solved with their count: one at each row end and
# one every tap_distance along the row
proc taps_area {width height} {
  set rows [expr {floor($height / $::row_height)}]
  expr {$rows * (2 + ceil($width / $::tap_distance)) * $::tap_master_area}
}

set width [expr {sqrt(($logic_area + $macro_area) / $utilization / $aspect)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {$width * $aspect}]
  set area [expr {($logic_area + $macro_area + [taps_area $width $height]) / $utilization}]
  set width [expr {sqrt($area / $aspect)}]
}
set derived_width [snap $width $site_width]
set derived_height [snap [expr {$derived_width * $aspect}] $row_height]
puts [format "floorplan: derived core %.3f x %.3f um" $derived_width $derived_height]

# the outline was fixed at RTL freeze by the derivation above; later netlists are held to it and
# their utilization is reported against it
lassign $frozen_core core_width core_height
set frozen_utilization [expr {($logic_area + $macro_area + [taps_area $core_width $core_height]) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height [expr {100 * $frozen_utilization}]]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $logic_area $macro_area $core_width $core_height]

# place_macro moves a macro onto the tracks, which can push it past a core edge by a few nm;
# it is then stepped back inside
proc inward {low high core_low core_high step} {
  if {$high > $core_high} {
    return [expr {-[um [expr {$high - $core_high}]] - $step}]
  }
  if {$low < $core_low} {
    return [expr {[um [expr {$core_low - $low}]] + $step}]
  }
  return 0
}

proc place {inst x y orientation} {
  set x [snap $x $::site_width]
  for {set step 0} {$step < 16} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set core [$::block getCoreArea]
    set dx [inward [$box xMin] [$box xMax] [$core xMin] [$core xMax] 0.005]
    set dy [inward [$box yMin] [$box yMax] [$core yMin] [$core yMax] 0.005]
    if {$dx == 0 && $dy == 0} return
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  error "floorplan: [$inst getName] does not fit inside the core"
}

proc macro_size {inst} {
  list [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]]
}

# input staging: west column, pins east, bank 0 flipped so that both read buses face the gap
lassign [macro_size [lindex $input_banks 0]] staging_width staging_height
set west_x [expr {$core_lx + $staging_band}]
place [lindex $input_banks 0] $west_x $core_ly R180
place [lindex $input_banks 1] $west_x [expr {$core_uy - $staging_height}] MY

# output staging: east column, pins west, read buses facing the gap
set east_x [expr {$core_ux - $staging_band - $staging_width}]
place [lindex $output_banks 0] $east_x $core_ly MX
place [lindex $output_banks 1] $east_x [expr {$core_uy - $staging_height}] R0

# keystream fifo: both halves R0, stacked with their pin edges in line at mid-height
lassign [macro_size [lindex $fifo_halves 0]] fifo_width fifo_height
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set fifo_x [expr {$west_x + $staging_width + $keystream_channel}]
place [lindex $fifo_halves 0] $fifo_x [expr {$middle_y - $fifo_height}] R0
place [lindex $fifo_halves 1] $fifo_x $middle_y R0

# contexts and descriptors: north edge, centre, pins south-west
lassign [macro_size $context_macro] context_width context_height
lassign [macro_size $descriptor_macro] descriptor_width descriptor_height
set pair_width [expr {$context_width + $north_channel + $descriptor_width}]
set context_x [expr {($core_lx + $core_ux - $pair_width) / 2.0}]
place $context_macro $context_x [expr {$core_uy - $context_height}] R0
place $descriptor_macro [expr {$context_x + $context_width + $north_channel}] [expr {$core_uy - $descriptor_height}] R0

# keep-outs: rows stop a halo short of every macro, and a hard blockage holds the halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# placement regions: the AES units south of centre, the aligner in the open centre at mid-height
proc make_region {name pattern boxes {outside {}}} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
      [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    puts [format "floorplan: region %s box %.2f %.2f %.2f %.2f um" $name $x1 $y1 $x2 $y2]
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {[[$inst getMaster] isBlock] || ![string match $pattern $cell]} continue
    set inside 1
    foreach other $outside {
      if {[string match $other $cell]} {
        set inside 0
        puts "floorplan: $cell stays out of region $name"
      }
    }
    if {$inside} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: region $name holds $count cells"
  if {!$count} {
    error "floorplan: no cell matches $pattern"
  }
}

# the AES region fills the south between the staging columns up to the keystream fifo, and goes on
# north beside the fifo's east side if it needs more room
set region_x1 [snap [expr {$west_x + $staging_width + $macro_halo + $region_channel}] $site_width]
set region_x2 [snap [expr {$east_x - $macro_halo - $region_channel}] $site_width]
set beside_x1 [snap [expr {$fifo_x + $fifo_width + $macro_halo + $region_channel}] $site_width]
set aes_y1 [snap [expr {$core_ly + $region_gap}] $row_height]
set notch_y [snap [expr {$middle_y - $fifo_height - $macro_halo - $region_channel}] $row_height]
set aes_need [expr {[cell_area $keystream_cells] / $region_density}]
set south_height [expr {min($notch_y - $aes_y1, [snap_up [expr {$aes_need / ($region_x2 - $region_x1)}] $row_height])}]
set aes_boxes [list [list $region_x1 $aes_y1 $region_x2 [expr {$aes_y1 + $south_height}]]]
set aes_y2 [expr {$aes_y1 + $south_height}]
set rest [expr {$aes_need - $south_height * ($region_x2 - $region_x1)}]
if {$rest > 0} {
  set aes_y2 [expr {$aes_y2 + [snap_up [expr {$rest / ($region_x2 - $beside_x1)}] $row_height]}]
  lappend aes_boxes [list $beside_x1 [expr {$aes_y1 + $south_height}] $region_x2 $aes_y2]
}
# the fifo's clock gate stays out, so that it can stand beside its memories, 70 um north of the region
make_region keystream $keystream_cells $aes_boxes $keystream_outside

# the aligner's region takes the mouth of the input staging gap west of the fifo, where the bank
# mux and XOR meet both read buses, and the open centre east of it at mid-height, as far south as
# the AES region leaves room
set mouth_x1 $region_x1
set mouth_x2 [snap [expr {$fifo_x - $macro_halo - $region_channel}] $site_width]
set mouth_y1 [snap [expr {$middle_y - $fifo_height}] $row_height]
set mouth_y2 [snap [expr {$middle_y + $fifo_height}] $row_height]
set aligner_boxes [list [list $mouth_x1 $mouth_y1 $mouth_x2 $mouth_y2]]
set aligner_need [expr {[cell_area $aligner_cells] / $region_density - ($mouth_x2 - $mouth_x1) * ($mouth_y2 - $mouth_y1)}]
set aligner_height [snap_up [expr {max($aligner_need, 0.0) / ($region_x2 - $beside_x1)}] $row_height]
set aligner_y1 [snap [expr {max($middle_y - $aligner_height / 2.0, $aes_y2 + $region_gap)}] $row_height]
set aligner_y2 [expr {$aligner_y1 + max($aligner_height, $fifo_height)}]
set north_y [expr {$core_uy - max($context_height, $descriptor_height) - $macro_halo - $region_channel}]
if {$aligner_y2 > $north_y} {
  error [format "floorplan: the aligner's region reaches %.1f um, above the north memories' channel at %.1f um" $aligner_y2 $north_y]
}
lappend aligner_boxes [list $beside_x1 $aligner_y1 $region_x2 $aligner_y2]
make_region aligner $aligner_cells $aligner_boxes

# pins: release 1.2's, pin for pin (flow/pin_plan.tcl, generated from its routed DEF), so that
# either speed grade drops into a floorplan made for release 1.2. The pin plan of the interface
# edges and the scan stretches that placed them then stands in that file
source flow/pin_plan.tcl
set tech [[ord::get_db] getTech]
set planned {}
foreach entry $pin_plan {
  lassign $entry name layer x1 y1 x2 y2
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: pin $name of the pin plan is not a port of the design"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  dict set planned $name 1
}
foreach bterm [$::block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no place in the pin plan"
  }
}
puts "floorplan: [dict size $planned] pins placed from the pin plan"

# taps and end caps; rows stop a halo short of the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $flow_out/floorplan.odb
