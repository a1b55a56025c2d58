# platform
set platform $::env(PLATFORM_DIR)
set flow_out $::env(FLOW_OUT)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}
set slow_libs {}
foreach vt {L R SL} {
  foreach kind {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $kind $vt]
  }
}
foreach macro $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}
set func_sdc constraints/ula_func.sdc
set mode_sdc [dict create func $func_sdc shift constraints/ula_shift.sdc]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# period, threshold voltages, clock schedule and repair margins of the speed grade
source $::env(GRADE_SETTINGS)

# floorplan
set top ula
set site asap7sc7p5t
set utilization 0.56
set aspect 1.4
set frozen_core {157.356 220.32}
set core_margin 1.08
set staging_band 16.0
set macro_halo 1.08
set keystream_channel 20.0
set north_channel 10.0
set input_staging {fakeram_256x128 *gather*}
set output_staging {fakeram_256x128 *writer*}
set keystream_fifo {fakeregfile_128x64 *keystream*}
set contexts {fakeram7_64x256 *}
set descriptors {fakeram_256x64 *}

# placement regions
set aligner_cells u_aligner*
set keystream_cells u_keystream*
set keystream_outside {u_keystream.u_fifo.*}
set region_density 0.60
set region_channel 4.0
set region_gap 2.16

# pins, by edge
set pin_hor_layer M4
set pin_ver_layer M5
set west_pins {axi_rd_*}
set east_pins {axi_wr_*}
set north_pins {reg_* irq}
set middle_west_pins {core_clk core_rst_n}
set middle_west_span 10.0
set south_pins {scan_*}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 4.856 10.8 2.528}
set m8_strap {1.6 3.8 10.8 2.0}
set m9_strap {1.6 3.8 10.8 2.0}
set upper_cut_pitch 0.078
set top_cut_pitch 0.114

# scan
set core_chains 7
set reg_chains 1
set core_clock_port core_clk
set reg_clock_port reg_clk
set async_inputs {core_rst_n reg_rst_n}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# global placement
set place_density 0.60
set place_seed 1

# spare cells: one tile on a grid point of the core, its cells in a row, tied low; the kinds are
# those that release 1.2's ECO used (scan flops, AO/OA, NAND/NOR, inverters and a buffer)
set spare_columns 6
set spare_rows 8
set spare_vt R
set spare_tile {SDFHx1 SDFHx1 AO32x1 OA22x2 AOI22x1 OAI22x1 NAND2x1 NOR2x1 INVx1 INVx1 BUFx2}
set spare_tile_width 6.16

# clock tree
# each corner's libraries, the memories' typical view in both
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_fanout 40
set memory_gate_master ICGx4_ASAP7_75t_L
# the tree stage's estimate reads a memory's gate about 10 ps later against the register mean than
# the routed database does (8 to 12 ps in run T7), so a scheduled gate aims that much later
set offset_route_shift 10.0
set reg_clock_buffer BUFx4_ASAP7_75t_L
set port_clock_window 30.0
set slew_margin 5
set hold_area_share 0.09
set slvt_share 0.25

# routing; signals stay off M1, where a router wire joining a cell pin over a V0 cut breaks
# V0.M1.AUX.3 in the kit's deck
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set route_threads 8
set memory_pin_layer M4
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# stage input and output
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# setup is repaired at the slow corner and hold at the fast one, in one session
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# one corner's libraries (SS, TT or FF); the memories keep their typical view
proc corner_libraries {corner} {
  lmap lib $::slow_libs { string map [list _SS_ _${corner}_] $lib }
}

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their clock arc. With scan_en
# held at 1 the timer drops the rising clock arc through the gate, so registers behind a gate are
# clocked from the falling edge in shift mode. Sign-off reads the gates without that condition, and
# so do the hand-off scripts, from a copy of each sequential library in a folder of their own.
proc without_gate_condition {libs folder} {
  set files {}
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$count == 0} {
        error "no clock-gate condition found in $lib"
      }
      file mkdir $folder
      set lib $folder/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    lappend files $lib
  }
  return $files
}

# a session holds the constraints of one mode only
proc open_stage {stage {timing 1} {mode func}} {
  if {$timing eq "corners"} {
    read_corner_libraries
  } elseif {$timing} {
    read_libraries
  }
  read_db $::flow_out/$stage.odb
  if {$timing ne "0"} {
    read_sdc [dict get $::mode_sdc $mode]
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  }
}

# the router's timer passes no slew through a cell whose input is held by case analysis, so the
# scan enable's buffer tree was repaired as if each stage had a sharp input and sign-off found it
# over the slew limit; the enable is freed for the repair and held at its func value again after it
proc repair_design_enable_free {args} {
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  repair_design {*}$args
  set_case_analysis 0 $enable
}
