# ============================================================================
# common.tcl : libraries, outlines and procedures of every flow stage
# ============================================================================

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set level    $::env(RBM_LEVEL)
set variant  $::env(RBM_VARIANT)
set build    $::env(RBM_BUILD)
set flow_dir [file normalize [file dirname [info script]]/..]
set platform /opt/orfs/flow/platforms/asap7
file mkdir $build/reports

if {$level ni {rbm_bank rbm_top} || $variant ni {base revised}} {
  error "common.tcl: unknown level '$level' or variant '$variant'"
}

# Largest multiple of pitch not above value, as um
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# ----------------------------------------------------------------------------
# Outlines (um)
# ----------------------------------------------------------------------------
# The outline at RTL freeze (specification, section 12.7), derived by
# flow/scripts/derive_outline.py from the routed bank of the first full pass.
# The revised outline drops the south 0.15H strip of the top and is drawn
# from its own origin, so every revised top coordinate is the base one less
# chip_shift in y. 0.15H = 43.20 um is a whole number of M4 and M6 pitches
# and of rows.
set top_width    460.80
set top_height   288.0
set chip_shift   [expr {$variant eq "revised" ? 0.15 * $top_height : 0.0}]
set strip_top    [expr {0.15 * $top_height}]

set bank_width   110.640
set bank_heights {base 129.60 revised 110.16}
set bank_height  [dict get $bank_heights $variant]

if {$level eq "rbm_bank"} {
  set die_width  $bank_width
  set die_height $bank_height
} else {
  set die_width  $top_width
  set die_height [expr {$top_height - $chip_shift}]
}

# Core on the site and row grid of the die origin. A bank keeps two rows
# from every edge. The top's core takes in the whole bank row up to the last
# full row under the north edge, so every block lies inside it.
set site_width   0.054
set row_height   0.27
if {$level eq "rbm_bank"} {
  set core_x1 0.54
  set core_y1 0.54
  set core_x2 [expr {$core_x1 + [snap [expr {$die_width - 1.08}] $site_width]}]
  set core_y2 [expr {$core_y1 + [snap [expr {$die_height - 1.08}] $row_height]}]
} else {
  set core_x1 $site_width
  set core_y1 $row_height
  set core_x2 [snap [expr {$die_width - $site_width}] $site_width]
  set core_y2 [snap $die_height $row_height]
}

# Bank row of the top, against the core's north edge: x of u_bank0 (a whole
# number of M5 pitches) and the plain channel between banks
set bank_row_x   0.096
set bank_channel 6.0
set bank_y       [expr {$core_y2 - $bank_height}]

# West and east pin window: from 0.15H + 4 um to 1 um under the base band's
# top edge, in this outline's coordinates
set base_band_top [expr {[snap $top_height $row_height] - [dict get $bank_heights base]}]
set side_window   [list [expr {$strip_top + 4.0 - $chip_shift}] [expr {$base_band_top - 1.0 - $chip_shift}]]

# Monitor keep-out, 24 x 24 um at (0.35W, 0.30H) of the base outline
proc keepout_box {} {
  global top_width top_height chip_shift
  set x [expr {0.35 * $top_width}]
  set y [expr {0.30 * $top_height - $chip_shift}]
  return [list [expr {$x - 12.0}] [expr {$y - 12.0}] [expr {$x + 12.0}] [expr {$y + 12.0}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# At the top nine tenths of the core is fixed (banks, SRAMs, keep-out and
# strip), and the placer with its stock bins and step diverged at an
# overflow near 0.2. Coarser bins and a smaller step converge.
set gpl_density [dict get {rbm_bank 0.60 rbm_top 0.55} $level]
set gpl_options [dict get {rbm_bank {} rbm_top {-bin_grid_count 256 -max_phi_coef 1.03}} $level]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M1 to M6 in the bank and M1 to M7 at the top. Signals start on M2 and the
# clock on M4, as the platform's flow has it.
set top_routing_layer [dict get {rbm_bank M6 rbm_top M7} $level]

# Global-route capacity taken off each layer. At the top, the detailed
# router's first iteration on top 5 left 25,753 markers, 16,761 of them on
# M2 (9,087 end-of-line keep-outs), where the cells' pins are reached, while
# M5 and M7 carried 6% of the wire: its first three iterations took 77 of
# its 173 minutes. Global routing therefore keeps more of M2 and M3 free and
# lifts through-wires to M4 to M7. On top 5's tree this took M2's demand
# from 250,330 to 152,960 and M5's from 63,909 to 115,659, wire length up by
# 2.9%, with no overflow either way. The bank keeps its flat derating.
set layer_adjustments [dict get {
  rbm_bank {M2-M6 0.25}
  rbm_top  {M2 0.6 M3 0.45 M4 0.3 M5-M7 0.15}
} $level]

proc set_layers {} {
  global top_routing_layer layer_adjustments
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# Setup and hold repair in one session at both corners
set repair_corners {slow fast}
# The top keeps 20 ps of hold and 10 ps of setup at repair: top 6 held
# +15.0 ps at the fast corner on global-route parasitics and +2.0 ps routed,
# and revised top 3 met setup by 0.1 ps at global route and missed it by
# 2.3 ps routed.
set hold_margin    [dict get {rbm_bank 10 rbm_top 20} $level]
set setup_margin   [dict get {rbm_bank 0 rbm_top 10} $level]

proc repair_setup {} {
  global setup_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# The platform bars every *xp* cell. Its HB delay cells give more hold delay
# per area than the BUFx2 that hold repair takes otherwise (1,031 of them in
# bank 4), so they are freed for hold repair alone.
#
# At the top, the inputs of the banks are repaired to 15 ps more than the
# rest. In revised top 2, u_bank1's pop_header inputs held +15.2 ps on the
# bank's views at global route, -3.2 ps once routed and extracted (the top's
# own tree came about 18 ps earlier against the bank branch), and flat
# timing read 7.6 ps below the views. The extra margin is a hold uncertainty
# on the banks' clock pins during repair alone: the SDC's 8 ps and 15 ps
# more (the clock pin's value replaces the clock's for checks clocked there;
# on revised top 2's global route it took that pin from +15.2 to +0.2 ps).
# Reports and sign-off read the SDC alone.
set bank_pin_hold_uncertainty 23

# The top's port registers, which an input port reaches through buffers
# alone, are repaired to 10 ps more hold in the same way. In revised top 3,
# req0_header[2] to u_admission/u_input/in_header[2] held +15.4 ps on
# global-route parasitics and -4.5 ps once routed and extracted: global
# route put the wire from the port's input buffer to the register at 19.1 fF
# and 36.1 ps, extraction at 10.8 fF and 15.3 ps, and the register's leaf
# is 49 ps later than the port budget's reference register.
set port_register_hold_uncertainty 18

# Clock pins of the registers that an input port other than a clock, the
# scan enable and the scan inputs reaches through buffers alone
proc port_register_clock_pins {} {
  set skip {scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skip [get_full_name $source] }
  }
  set clock_pins {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $skip || [string match scan_in* $name]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
          }
        } else {
          # Database names keep the netlist's escapes, which get_cells reads
          lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]
        }
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# Scan links, from a scan flop's output to the next flop's scan input, are
# repaired to a margin of their own. They are short wires between neighbours
# on one clock leaf (the chains are stitched again leaf by leaf after the
# tree), and routing takes little of their hold; the top's 20 ps margin is
# for the long functional wires. With 20 ps on the scan links too, top 7
# took 3,370 scan-link hold buffers at the tree against about 520 in top 6
# at 15 ps, about 50,000 cells against 46,600, and its detailed route took
# about 170 minutes against 115. Top 6's scan links, repaired to 15 ps,
# passed sign-off hold in shift mode. The functional paths are repaired
# first with the scan inputs set false for hold, then the exception is
# removed and every path is repaired to the scan margin.
set scan_hold_margin [dict get {rbm_bank 10 rbm_top 15} $level]

# Scan input pins of the level's own scan flops
proc scan_input_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[$pin port_name] eq "SI"} { lappend pins $pin }
    }
  }
  return $pins
}

proc repair_hold {} {
  global hold_margin scan_hold_margin level bank_pin_hold_uncertainty port_register_hold_uncertainty
  set port_clocks {}
  set bank_clocks {}
  if {$level eq "rbm_top"} {
    set port_clocks [port_register_clock_pins]
    set bank_clocks [get_pins u_bank*/clk]
    if {![llength $port_clocks] || ![llength $bank_clocks]} {
      error "repair_hold: [llength $port_clocks] port register clock pins, [llength $bank_clocks] bank clock pins"
    }
    puts "repair_hold: [llength $port_clocks] port registers repaired to [expr {$port_register_hold_uncertainty - 8}] ps more hold"
    set_clock_uncertainty -hold $port_register_hold_uncertainty $port_clocks
    set_clock_uncertainty -hold $bank_pin_hold_uncertainty $bank_clocks
  }
  unset_dont_use HB1xp67_ASAP7*
  if {$scan_hold_margin != $hold_margin} {
    set scan_pins [scan_input_pins]
    if {![llength $scan_pins]} { error "repair_hold: no scan input pin" }
    set probe [lindex $scan_pins 0]
    set_false_path -hold -to $scan_pins
    if {[llength [find_timing_paths -to $probe -path_delay min]]} {
      error "repair_hold: [get_full_name $probe] is still timed for hold under the exception"
    }
    puts "repair_hold: functional paths to $hold_margin ps, [llength $scan_pins] scan inputs set aside"
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -hold -to $scan_pins
    if {![llength [find_timing_paths -to $probe -path_delay min]]} {
      error "repair_hold: [get_full_name $probe] is not timed for hold once the exception is removed"
    }
    puts "repair_hold: every path to $scan_hold_margin ps"
    repair_timing -hold -hold_margin $scan_hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  set_dont_use HB1xp67_ASAP7*
  foreach pins [list $port_clocks $bank_clocks] {
    if {[llength $pins]} { unset_clock_uncertainty -hold $pins }
  }
}

# ----------------------------------------------------------------------------
# North ports (top)
# ----------------------------------------------------------------------------
# The north pins reach the band down the plain channels between banks, where
# no cell stands, so each port's first cell sits at the channel mouth. The
# channel wire of top 4b ran on M3 beside its neighbours at the minimum
# pitch: 4.4 kohm and 22 to 30 fF, most of it coupling, which put nine
# mouth buffers over the 0.32 ns slew limit. Each north port net is routed
# at three times the spacing instead. A wider wire would need a width from
# the layer's width table (0.09 um on M3), five tracks a net.
proc north_ports {} {
  global die_height
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[to_um [$box yMax]] >= $die_height - 0.5} { lappend ports $bterm }
  }
  return $ports
}

proc north_port_rule {} {
  create_ndr -name north_port -spacing {M2:M7 *3}
  foreach bterm [north_ports] {
    assign_ndr -ndr north_port -net [[$bterm getNet] getName]
  }
}

# Slew and first-cell distance of every north port, as a table in
# reports/<stage>.north_ports and worst figures for the stage report
proc north_port_report {stage} {
  global build
  set file [open $build/reports/$stage.north_ports w]
  puts $file [join {port direction layer pin_x_um cell cell_x_um cell_y_um distance_um slew_ps} \t]
  set worst_slew 0.0
  set worst_distance 0.0
  foreach bterm [north_ports] {
    set net [$bterm getNet]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set pin_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    set nearest ""
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set length [expr {abs([to_um $x] - $pin_x) + abs([to_um $y] - $pin_y)}]
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      if {$length < $distance} {
        set distance $length
        set nearest [list [[$iterm getInst] getName] [to_um $x] [to_um $y]]
      }
    }
    # Unused inputs (the AXI4-Lite address's byte offset) reach no cell
    if {$nearest eq ""} {
      puts $file [join [list [$bterm getName] [$bterm getIoType] $layer [format %.3f $pin_x] none - - - [format %.1f $slew]] \t]
      continue
    }
    lassign $nearest cell cell_x cell_y
    puts $file [join [list [$bterm getName] [$bterm getIoType] $layer [format %.3f $pin_x] $cell \
                        [format %.3f $cell_x] [format %.3f $cell_y] [format %.1f $distance] [format %.1f $slew]] \t]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_distance [expr {max($worst_distance, $distance)}]
  }
  close $file
  return [dict create north_worst_slew_ps [format %.1f $worst_slew] north_worst_distance_um [format %.1f $worst_distance]]
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Width, spacing, pitch and offset of the first strap's centre from the core
# origin (um) of each VDD and VSS pair. The top's M6 pitch divides 0.15H, so
# its straps keep their chip coordinates in both outlines.
#                          width  spacing pitch  offset
if {$level eq "rbm_bank"} {
  set straps [dict create \
    M5                    {0.12   0.072   5.4    0.300} \
    M6                    {0.288  0.096   5.4    0.513}]
} else {
  set straps [dict create \
    M5                    {0.12   0.072   5.4    0.300} \
    M6                    {0.288  0.096   4.32   0.513} \
    M7                    {0.544  0.352   10.8   1.000}]
}

# Intervals {lo hi} along axis x or y that a layer's strap pairs cover
proc strap_intervals {layer axis} {
  global straps core_x1 core_y1 die_width die_height
  lassign [dict get $straps $layer] width spacing pitch offset
  set extent [expr {$axis eq "x" ? $die_width : $die_height}]
  set origin [expr {$axis eq "x" ? $core_x1 : $core_y1}]
  set intervals {}
  for {set start [expr {$origin + $offset - $width / 2}]} {$start < $extent} {set start [expr {$start + $pitch}]} {
    lappend intervals [list $start [expr {$start + 2 * $width + $spacing}]]
  }
  return $intervals
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_list      {L R SL}
set lib_dir      $platform/lib/NLDM
set lib_groups   {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                  OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                  SEQ_%sVT_%s_nldm_220123.lib}

# One corner, or several (slow and fast for repair) as named corners
proc read_libraries {corners} {
  global vt_list lib_dir lib_groups level platform
  source $platform/liberty_suppressions.tcl
  set named [expr {[llength $corners] > 1}]
  if {$named} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {$named ? [list -corner $corner] : {}}]
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vt_list {
      foreach group $lib_groups {
        read_liberty {*}$option $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }

    # The SRAM ships a typical view only, used at every corner with the SDC's derate
    read_liberty {*}$option $lib_dir/fakeram_256x64.lib
    if {$level eq "rbm_top"} {
      read_liberty {*}$option [bank_views]/rbm_bank_$corner.lib
    }
  }
}

proc bank_views {} {
  global build variant
  return [file normalize $build/../../rbm_bank/$variant/views]
}

proc read_physical {} {
  global platform vt_list level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {$level eq "rbm_top"} {
    read_lef [bank_views]/rbm_bank.lef
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
proc open_stage {name {corners slow}} {
  global build level
  read_libraries $corners
  read_db $build/$name.odb
  # The top's logic packs under the bank row and around the decide stage at
  # the placer's density (80 to 100% of global-route capacity there in top
  # 3, with 23,000 markers after the detailed router's first pass), though
  # the band is mostly empty. One free site each side of every top cell
  # eases pin access there; the bank keeps its cells abutted.
  if {$level eq "rbm_top"} {
    set_placement_padding -global -left 1 -right 1
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A warning while the SDC is read (an object that matches nothing, a bad
# option) stops the stage, because OpenSTA only warns and goes on.
proc read_constraints {mode {sdc ""}} {
  global flow_dir level platform
  if {$sdc eq ""} { set sdc $flow_dir/sdc/$level.sdc }
  set ::env(RBM_MODE) $mode
  tee -variable sdc_log [list read_sdc $sdc]
  set bad [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_log]

  # axi_clk is divided outside, so no path leads from clk to its port and
  # its source latency is taken as zero, which is meant
  set bad [lsearch -all -inline -not -regexp $bad {STA-1062\] generated clock axi_clk source pin axi_clk missing paths}]
  if {[llength $bad]} {
    error "read_constraints: [file tail $sdc] ($mode) is not clean:\n[join $bad \n]"
  }

  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use SDFH*

  # The platform estimates clock wires at 51 ohm/um, near M2. The tree is
  # routed on M4 and above, so it is estimated as M5 (19 ohm/um).
  set_wire_rc -clock -layer M5
}

# Electrical repair with scan_en free. Under its case analysis the resizer
# does not buffer the enable net (3,000 loads, 30 ns slew). Its paths are
# timed in neither mode, so the case analysis is restored for timing repair.
# A 20% slew and capacitance margin covers the rise from the global-route
# estimate to extraction: both levels of the first full pass ended over the
# 0.32 ns limit on nets that global route had read under it.
# At the top, a single driver may still face a long wire after repair: in
# revised top 2, BUFx2 placement buffers drove 230 um to a bank and an
# OA21x2 165 um, and read 329 to 362 ps at the slow corner after extraction
# against 320 ps, though repair on global-route parasitics had passed them
# with its 20% margin. The top's repair therefore also bounds each wire to
# 160 um, just over the length at which the resizer finds a buffer pays
# for itself (151 um); on the placed revised top 2 it found 59 such wires
# and inserted 166 buffers on 107 nets (with the slew repair).
set repair_wire_bound [dict get {rbm_bank {} rbm_top {-max_wire_length 160}} $level]

# Slew margin of the repair. In bank 6, u_table/net617 (one BUFx10 to 48
# pins over 53 x 19 um) read 251.6 ps at its far pins on global-route
# parasitics, inside the 20% margin, and 324.8 ps once routed and
# extracted, 29% more, against 320 ps; its driver's own output slew was
# 56 ps, so the rest is the wire's. The bank's repair therefore keeps 30%:
# on bank 6's global route that buffers 15 nets with 26 buffers (36 on
# revised bank 3), and the net reads 154 ps there. The top keeps 30% too:
# top 6 read its worst pin at 113.6% of the limit once routed, and the ECO
# stage's flavour swaps left u_merge/place3838/A at 321.3 ps.
set repair_slew_margin [dict get {rbm_bank 30 rbm_top 30} $level]

proc repair_electrical {} {
  global repair_wire_bound repair_slew_margin
  set held [expr {$::env(RBM_MODE) eq "shift"}]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $repair_slew_margin -cap_margin 20 {*}$repair_wire_bound
  set_case_analysis $held [get_ports scan_en]
}

# Stages after the tree read the SDC with the tree flagged, so that the
# port budgets count from the registers' mean clock arrival. Each budget's
# reference is the register whose arrival stands nearest that mean under the
# parasitics loaded when the SDC is read, and sign-off reads its SDC on the
# extracted parasitics. A stage therefore reads the SDC again once its
# parasitics are loaded or estimated, and before each repair: revised top 3
# read hold +0.1 ps at u_admission/u_input/in_header[2] with the reference
# chosen before its parasitics were read, and -4.5 ps, as sign-off did, with
# the reference chosen after. A second read replaces every port delay.
proc read_constraints_built {mode} {
  set ::clock_tree_built 1
  if {[array exists ::clock_arrival::chosen]} { array unset ::clock_arrival::chosen }
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc design_figures {} {
  set cells 0
  set area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set box_area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $box_area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set area [expr {$area + $box_area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      incr cells
      set area [expr {$area + $box_area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  return [dict create cells $cells taps $taps cell_area $area macro_area $macro_area \
            core_area $core_area utilization [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr total
    if {$vt eq "SL"} { incr slvt }
  }
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# Stage summary in build/<level>/<variant>/reports/<stage>.rpt
proc stage_report {stage {extra {}}} {
  global build level variant
  set figures [design_figures]
  set file [open $build/reports/$stage.rpt w]
  puts $file "$level $variant $stage"
  puts $file [format "%-22s %d" cells [dict get $figures cells]]
  puts $file [format "%-22s %d" taps [dict get $figures taps]]
  puts $file [format "%-22s %.1f" cell_area_um2 [dict get $figures cell_area]]
  puts $file [format "%-22s %.1f" macro_area_um2 [dict get $figures macro_area]]
  puts $file [format "%-22s %.1f" core_area_um2 [dict get $figures core_area]]
  puts $file [format "%-22s %.2f" utilization_pct [dict get $figures utilization]]
  puts $file [format "%-22s %.2f" slvt_pct [slvt_share]]
  puts $file [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
  puts $file [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
  dict for {key value} $extra {
    puts $file [format "%-22s %s" $key $value]
  }
  close $file

  set file [open $build/reports/$stage.rpt]
  puts [read $file]
  close $file
}

# Setup and hold at every corner loaded, as report fields
proc corner_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set corner $scene
    dict set figures setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
    dict set figures setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]
    dict set figures hold_wns_${corner}_ps  [format %.1f [sta::worst_slack -min -corner $corner]]
    dict set figures hold_tns_${corner}_ps  [format %.1f [sta::total_negative_slack -min -corner $corner]]
  }
  return $figures
}

# Worst slew at the register clock pins of each clock, over the corners loaded
proc clock_pin_slews {} {
  set figures {}
  foreach clock [all_clocks] {
    set worst 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict set figures clock_pin_slew_[get_name $clock]_ps [format %.1f $worst]
  }
  return $figures
}

# Worst paths, endpoint lists and clock figures of a stage
proc timing_reports {stage} {
  global build
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/$stage.paths
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/$stage.hold
  report_checks -path_delay max -group_path_count 200 -format end > $build/reports/$stage.end
  report_checks -path_delay min -group_path_count 200 -format end >> $build/reports/$stage.end
  report_clock_latency > $build/reports/$stage.latency
  report_clock_skew -setup > $build/reports/$stage.skew
  report_clock_skew -hold >> $build/reports/$stage.skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$stage.electrical
}
