# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ============================================================================

set eco_script [file normalize [info script]]
source [file dirname $eco_script]/common.tcl
source $flow_dir/tcl/checks.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The same rules as the final stage, so that repair sees what sign-off will
# see. Placement estimates left slews up to 3% over the Liberty limit on long
# nets. Extraction drops the router's patches from the database, so it runs
# in a session of its own.
if {[info exists ::env(RBM_ECO_EXTRACT)]} {
  open_stage 5_route slow
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco_routed.spef
  exit
}
set ::env(RBM_ECO_EXTRACT) 1
exec openroad -no_init -exit $eco_script >@ stdout 2>@ stderr
unset ::env(RBM_ECO_EXTRACT)

# The typical corner joins the repair corners for the clock-pin slew limit,
# which sign-off judges there.
set eco_corners [linsert $repair_corners 1 typical]
open_stage 5_route $eco_corners
read_constraints_built func
set_layers
foreach corner $eco_corners {
  read_spef -corner $corner $build/5_2_eco_routed.spef
}

# Pins over their slew or capacitance limit, from the extracted parasitics
proc electrical_pins {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]]
}

proc electrical_violators {} {
  return [llength [electrical_pins]]
}

# Worst slew at any pin as a share of its limit
proc worst_slew_pct {} {
  tee -variable text -quiet {report_check_types -max_slew}
  if {![regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $text -> limit slew]} {
    error "eco: no max slew line in the report"
  }
  return [expr {100.0 * $slew / $limit}]
}

set pre_electrical [electrical_violators]
set pre_setup [sta::worst_slack -max]
set pre_hold  [sta::worst_slack -min]
set pre_slew [worst_slew_pct]
puts [format "eco: before repair %d electrical violators, worst slew %.1f%% of its limit, setup %.1f ps, hold %.1f ps" \
  $pre_electrical $pre_slew $pre_setup $pre_hold]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every repair here is a swap between the L, R and SL flavours of a cell.
# ASAP7 draws the three flavours on one footprint with the same pins and
# metal, so every wire stays as routed and the extraction stays valid; only
# the threshold-voltage implant changes. Repairs that need new wires (a
# stronger cell, a buffer, a hold buffer) are left out: on a routed database
# read back in, the detailed router swept the whole die and left hundreds of
# markers on the wires of untouched nets, even with the guides of every other
# net cleared, so such misses are listed for the next build instead.
#
# Flavours from fast to slow: SL, L, R.
set vt_faster {R L L SL}
set vt_slower {SL L L R}

# The flavour of a cell, or "" for a macro, a block or a cell without one
proc cell_vt {inst} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { return $vt }
  return ""
}

# Swap a cell to another flavour; 1 if it was swapped
proc swap_vt {inst vt} {
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $old -> stem from] || $from eq $vt} { return 0 }
  set master [[ord::get_db] findMaster $stem$vt]
  if {$master eq "NULL" || $master eq ""} { return 0 }
  $inst swapMaster $master
  return 1
}

# Cells that drive a pin of the given paths, each once, with the worst
# setup and hold slack at that pin. Every path is read before any slack
# query or swap, since either makes the timer drop the paths found before.
# Pins are kept as timer objects: names with escaped brackets do not match
# the database's.
proc path_cells {path_ends} {
  set pins {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend pins $pin
    }
  }
  set cells {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[cell_vt $inst] eq "" || [dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] [list $inst [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $cells
}

# Slew and capacitance: drivers of pins over a limit take the SL flavour,
# three rounds at most. The resizer judged slew on its own estimates and
# left such nets alone.
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [electrical_pins] {
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
    if {$driver ne "NULL" && $driver ne ""} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  set changed 0
  dict for {name inst} $drivers {
    set old [[$inst getMaster] getName]
    if {[cell_vt $inst] ni {L R} || ![swap_vt $inst SL]} continue
    puts "eco: slew $name $old -> [[$inst getMaster] getName]"
    incr swapped
    incr changed
  }
  if {!$changed} break
}

# Clock-pin slew: sign-off holds every flip-flop's clock pin to 60 ps at the
# typical corner on ASAP7, which the Liberty limit (320 ps) does not reach.
# The driver of a clock net whose flip-flop pins stand over 58 ps there takes
# the SL flavour, three rounds at most. SRAM clock pins are not judged by that
# limit and are left out.
set clock_slew_target 58.0
proc clock_slew_drivers {} {
  global clock_slew_target
  set drivers {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[cell_vt $inst] eq ""} continue
    tee -variable text -quiet [list report_slews -scenes typical $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "eco: no typical slew for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) <= $clock_slew_target} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  return $drivers
}
set clock_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name inst} [clock_slew_drivers] {
    set old [[$inst getMaster] getName]
    if {[cell_vt $inst] ni {L R} || ![swap_vt $inst SL]} {
      puts "eco: clock slew over $clock_slew_target ps behind $name ($old), no faster flavour"
      continue
    }
    puts "eco: clock slew $name $old -> [[$inst getMaster] getName]"
    incr clock_swaps
    incr changed
  }
  if {!$changed} break
}

# Setup and hold targets (ps). A swap toward SL speeds a cell up, which
# takes hold slack from every short path through it; a swap toward R slows
# it down, which takes setup slack. Each pass only touches a cell whose pin
# keeps the other check's guard, and it undoes a round that left the other
# check worse than before the round.
set setup_target 2.0
set hold_target  2.0
set setup_guard  40.0
set hold_guard   15.0

# Inputs of a bank partition take more hold: flat timing of top 4 with
# bank 4 read 7.2 ps less at the bank free inputs than the top alone on the
# bank's timing view (runs/second_pass.rst). SRAM pins keep the plain target.
set block_hold_extra 7.2

proc block_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  return [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] eq "rbm_bank"}]
}

# Hold paths under their target, the worst first
proc hold_ends {} {
  global hold_target block_hold_extra
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_target + $block_hold_extra}] \
                      -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set target [expr {[block_pin [$path_end pin]] ? $hold_target + $block_hold_extra : $hold_target}]
    if {[get_property $path_end slack] < $target} { lappend ends $path_end }
  }
  return $ends
}

proc worst_setup {} { return [sta::worst_slack -max] }
proc worst_hold {}  { return [sta::worst_slack -min] }

proc undo_swaps {undo} {
  foreach {inst vt} $undo { swap_vt $inst $vt }
}

# Setup: cells of paths under the target go one flavour faster, up to four
# rounds, while their output pin keeps the hold guard
set setup_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set hold_before [worst_hold]
  set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} break
  set undo {}
  dict for {name cell} [path_cells $ends] {
    lassign $cell inst setup hold
    set vt [cell_vt $inst]
    if {$vt eq "SL" || $hold < $hold_guard} continue
    set to [dict get $vt_faster $vt]
    if {[swap_vt $inst $to]} {
      lappend undo $inst $vt
      puts [format "eco: setup %s %s -> %s (%.1f ps)" $name $vt $to $setup]
    }
  }
  if {![llength $undo]} break
  if {[worst_hold] < min($hold_before, $hold_target)} {
    puts [format "eco: setup round %d undone, hold went from %.1f to %.1f ps" $round $hold_before [worst_hold]]
    undo_swaps $undo
    break
  }
  incr setup_swaps [expr {[llength $undo] / 2}]
}

# Hold: cells of paths under the target go one flavour slower, up to four
# rounds, while their output pin keeps the setup guard
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set setup_before [worst_setup]
  set ends [hold_ends]
  if {![llength $ends]} break
  set undo {}
  dict for {name cell} [path_cells $ends] {
    lassign $cell inst setup hold
    set vt [cell_vt $inst]
    if {$vt eq "R" || $setup < $setup_guard} continue
    set to [dict get $vt_slower $vt]
    if {[swap_vt $inst $to]} {
      lappend undo $inst $vt
      puts [format "eco: hold %s %s -> %s (%.1f ps)" $name $vt $to $hold]
    }
  }
  if {![llength $undo]} break
  if {[worst_setup] < min($setup_before, $setup_target)} {
    puts [format "eco: hold round %d undone, setup went from %.1f to %.1f ps" $round $setup_before [worst_setup]]
    undo_swaps $undo
    break
  }
  incr hold_swaps [expr {[llength $undo] / 2}]
}

foreach name [electrical_pins] {
  puts "eco: over a limit, left for the next build: $name"
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -sort_by_slack] {
  puts [format "eco: hold miss left for the next build: %s %.1f ps" \
    [get_full_name [$path_end pin]] [get_property $path_end slack]]
}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -sort_by_slack] {
  puts [format "eco: setup miss left for the next build: %s %.1f ps" \
    [get_full_name [$path_end pin]] [get_property $path_end slack]]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
save_stage 5_2_eco
set post_electrical [electrical_violators]
set post_slew [worst_slew_pct]
flow_checks 1
stage_report 5_2_eco [dict create \
  electrical_before        $pre_electrical \
  electrical_after         $post_electrical \
  worst_slew_before_pct    [format %.1f $pre_slew] \
  worst_slew_after_pct     [format %.1f $post_slew] \
  setup_before_repair_ps   [format %.1f $pre_setup] \
  hold_before_repair_ps    [format %.1f $pre_hold] \
  drivers_to_slvt          $swapped \
  clock_slew_swaps         $clock_swaps \
  setup_swaps              $setup_swaps \
  hold_swaps               $hold_swaps \
  {*}[corner_figures]]
file delete $build/5_2_eco_routed.spef
