source flow/settings.tcl
open_stage global_place 0
set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_out/reports
file mkdir $reports

proc master {kind} {
  set name ${kind}_ASAP7_75t_$::spare_vt
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# memories with their halo, which no tile may overlap
set blocked {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked_at {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

# a tile on a memory moves to the nearer side of it along the row
proc free_point {x y} {
  set box [blocked_at $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set margin [expr {round($::spare_tile_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set west [expr {$x0 - $margin}]
  set east [expr {$x1 + $margin / 4}]
  set core [[ord::get_db_block] getCoreArea]
  if {($x - $x0 < $x1 - $x || $east + $margin > [$core xMax]) && $west > [$core xMin]} {
    set x $west
  } else {
    set x $east
  }
  if {[blocked_at $x $y] ne ""} {
    error "spares: no free place beside the memory at $box"
  }
  list $x $y
}

# each tile: a tie-low cell, then the spare cells in a row, every input tied low and each flop's
# clock on core_clk, so that the tree builder gives it a leaf
set clock_net [[$block findBTerm $core_clock_port] getNet]
set core [$block getCoreArea]
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set report [open $reports/spares.txt w]
set count 0
set area 0.0
set units [$block getDbUnitsPerMicron]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [free_point $x $y] x y
    set prefix spare_${row}_${column}
    set tie [odb::dbInst_create $block [master TIELOx1] ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set offset [[master TIELOx1] getWidth]
    set index 0
    foreach kind $spare_tile {
      set inst [odb::dbInst_create $block [master $kind] ${prefix}_${index}_$kind]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      # the gates keep their place and drive; the flops stay free, since the tree builder must
      # connect their clock pins
      if {![string match SDF* $kind]} {
        $inst setDoNotTouch 1
      }
      incr count
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($units * $units)}]
      incr index
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    set area [expr {$area + [[master TIELOx1] getWidth] * [[master TIELOx1] getHeight] / double($units * $units)}]
    puts $report [format "%-14s %8.3f %8.3f" $prefix [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
puts $report [format "spare cells %d in %d tiles, with their tie cells %.2f um2" $count [expr {$spare_rows * $spare_columns}] $area]
close $report
global_connect

write_db $flow_out/spares.odb
