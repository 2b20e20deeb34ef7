# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ============================================================================

set eco_script [file normalize [info script]]
source [file dirname $eco_script]/common.tcl
source $flow_dir/tcl/checks.tcl

# ----------------------------------------------------------------------------
# Wire records
# ----------------------------------------------------------------------------
# Every net's wire as the database encodes it, each entry's opcode and
# value: layers, points, vias, patches and pin connections. Nets left out
# of the repair must read the same after the incremental route.
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set record {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend record [$wire getOpcode $i] [$wire getData $i]
  }
  return $record
}

proc wire_records {} {
  set records {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    dict set records [$net getName] [wire_record $net]
  }
  return $records
}

# A wire's record without rule entries and default-width flags, which is
# the same wire when its rule has the layers' own widths
proc plain_record {record} {
  set plain {}
  foreach {opcode data} $record {
    set base [expr {$opcode & 0x1f}]
    if {$base == 3} continue
    if {$base in {4 5 6}} { set opcode [expr {$opcode & ~0x40}] }
    lappend plain $opcode $data
  }
  return $plain
}

# A non-default rule that keeps every layer's width
proc spacing_rule {rule} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} { return 0 }
  }
  return 1
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Router errors
# ----------------------------------------------------------------------------
# Nets of the pins that a stopped detailed route names for want of an access
# point. Any other router error, or a pin that names no net, fails the stage.
proc access_point_nets {log} {
  set errors [regexp -all -inline -line {^\[ERROR DRT-\d+\].*$} $log]
  if {![llength $errors]} {
    error "eco: the router stopped without an error line"
  }
  set nets {}
  foreach line $errors {
    if {![string match -nocase "*access point*" $line]} {
      error "eco: router error other than pin access: $line"
    }
    set net NULL
    if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name] ||
        [regexp {No access point for (\S+)/([^/\s]+)} $line -> inst_name pin_name]} {
      if {$inst_name eq "PIN"} {
        set bterm [[block] findBTerm $pin_name]
        if {$bterm ne "NULL"} { set net [$bterm getNet] }
      } else {
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} { set inst [[block] findInst [string map {\\ {}} $inst_name]] }
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $pin_name]
          if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
      }
    } elseif {[regexp {on net (\S+?)\.?$} $line -> net_name]} {
      set net [[block] findNet $net_name]
    }
    if {$net eq "NULL" || $net eq ""} {
      error "eco: no net found for the router error: $line"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The same rules as the final stage, so that repair sees what sign-off will
# see. Extraction re-encodes nearly every wire of the database in memory and
# removes the router's patches (85,610 on top 4), so it runs in a session of
# its own that writes no database.
if {[info exists ::env(RBM_ECO_EXTRACT)]} {
  lassign $::env(RBM_ECO_EXTRACT) stage spef
  open_stage $stage slow
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# ----------------------------------------------------------------------------
# Detailed route session
# ----------------------------------------------------------------------------
# Each route attempt of the new-wire path runs in a session of its own, from
# the database that the repair session wrote. The router keeps its own copy
# of the design between calls in one session, with the partial routing of
# an attempt that stopped, so a fresh session is the only clean restart.
if {[info exists ::env(RBM_ECO_ROUTE)]} {
  read_db $build/5_2_eco_guided.odb
  set file [open $build/5_2_eco_route.nets]
  set touched {}
  foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
  close $file

  set_layers
  set records {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set records [$net getName] [wire_record $net]
  }
  foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "eco: touched net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }

  # Tree rules of untouched nets
  # The router finds the M1 and M2 pin wires of a clock net with a tree rule
  # closer to the rails than the rule's double spacing, though the full
  # route left no marker there. On the routed bank 512 of 522 markers after
  # the second round were of that kind, and to clear them the router moved
  # the wires of 182 of the 204 clock nets with a rule and of 197 nets
  # beside them. Untouched nets are routed already, so they drop a rule that
  # changes spacing alone for the route. Each keeps a copy of its wire as
  # its global wire, which the router does not read.
  set lifted {}
  foreach net [[block] getNets] {
    if {![dict exists $records [$net getName]] || [$net getWire] eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![spacing_rule $rule]} continue
    [odb::dbWire_create $net 1] append [$net getWire]
    $net setNonDefaultRule NULL
    lappend lifted $net $rule
  }
  puts "eco: [expr {[llength $lifted] / 2}] untouched nets drop their tree rule for the route"

  set status [open $build/5_2_eco_route.status w]
  if {[catch {tee -variable drt_log [list detailed_route \
         -output_drc      $build/reports/5_2_eco_drc.rpt \
         -droute_end_iter 20 \
         -verbose         1]} message]} {
    set found [access_point_nets $drt_log]
    puts $status [list access_point [dict keys $found] $message]
    close $status
    exit
  }
  set markers [lindex [regexp -all -inline -line {Number of violations = (\d+)} $drt_log] end]
  if {$markers eq ""} {
    error "eco: the router reported no violation count"
  }

  # The router writes the wire of a net that lost its rule again, with the
  # layer's width in place of the rule's. The widths are the same, so a wire
  # that differs in nothing else takes back its copy.
  set restored 0
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
    set held [$net getGlobalWire]
    set now [wire_record $net]
    set was [dict get $records [$net getName]]
    if {$now ne $was && [plain_record $now] eq [plain_record $was]} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net 0] append $held
      incr restored
    }
    odb::dbWire_destroy $held
  }
  puts "eco: $restored of [expr {[llength $lifted] / 2}] wires of nets with a tree rule rewritten by the router alone, put back"

  # Untouched wires, compared before the database is written
  set changed {}
  dict for {name record} $records {
    if {[wire_record [[block] findNet $name]] ne $record} { lappend changed $name }
  }
  set unrouted {}
  foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
  }
  save_stage 5_2_eco_routed
  puts $status [list routed $markers [dict size $records] $changed $unrouted]
  close $status
  exit
}

set ::env(RBM_ECO_EXTRACT) [list 5_route $build/5_2_eco_routed.spef]
set stage_start [clock seconds]
exec openroad -no_init -exit $eco_script >@ stdout 2>@ stderr
unset ::env(RBM_ECO_EXTRACT)

# The typical corner joins the repair corners for the clock-pin slew limit,
# which sign-off judges there.
set eco_corners [linsert $repair_corners 1 typical]
open_stage 5_route $eco_corners
set_layers
foreach corner $eco_corners {
  read_spef -corner $corner $build/5_2_eco_routed.spef
}
read_constraints_built func

# The stage works on the routed database before fill. Fillers would stand
# where new cells go, and the router would keep their shapes.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    error "eco: [$inst getName] is a filler; the stage takes the database before fill"
  }
}

# ----------------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------------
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

# Database net of a pin or port name from the slew report
proc net_of {name} {
  if {[string first / $name] < 0} {
    set bterm [[block] findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set iterm [[block] findITerm $name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc worst_setup {} { return [sta::worst_slack -max] }
proc worst_hold {}  { return [sta::worst_slack -min] }

# Clock-pin slew: sign-off holds every flip-flop's clock pin to 60 ps at the
# typical corner on ASAP7, which the Liberty limit (320 ps) does not reach.
# SRAM clock pins are not judged by that limit and are left out.
set clock_slew_target 58.0

# Flip-flop clock pins over the target, as a dict from the driving cell to
# its pins and their slews
proc clock_slew_pins {} {
  global clock_slew_target
  set found {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[cell_vt $inst] eq ""} continue
    set slew [typical_slew $pin]
    if {$slew <= $clock_slew_target} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    dict lappend found [[$driver getInst] getName] [list [get_full_name $pin] $slew]
  }
  return $found
}

proc typical_slew {pin} {
  tee -variable text -quiet [list report_slews -scenes typical $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco: no typical slew for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[cell_vt [sta::sta_to_db_inst [get_cells -of_objects $pin]]] eq ""} continue
    set worst [expr {max($worst, [typical_slew $pin])}]
  }
  return $worst
}

# Setup and hold targets (ps)
set setup_target 2.0
set hold_target  2.0
set setup_guard  40.0
set hold_guard   15.0

# Inputs of a bank partition take more hold: flat timing of top 4 with
# bank 4 read 7.2 ps less at the bank free inputs than the top alone on the
# bank's timing view (Second Full Pass, section 4.4). SRAM pins keep the
# plain target.
set block_hold_extra 7.2

proc block_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  return [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] eq "rbm_bank"}]
}

proc hold_goal {pin} {
  global hold_target block_hold_extra
  return [expr {[block_pin $pin] ? $hold_target + $block_hold_extra : $hold_target}]
}

# Hold paths under their target, the worst first
proc hold_ends {} {
  global hold_target block_hold_extra
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_target + $block_hold_extra}] \
                      -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path_end slack] < [hold_goal [$path_end pin]]} { lappend ends $path_end }
  }
  return $ends
}

proc setup_ends {} {
  global setup_target
  return [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack]
}

set pre_electrical [electrical_violators]
set pre_setup [worst_setup]
set pre_hold  [worst_hold]
set pre_slew  [worst_slew_pct]
set pre_clock_slew [worst_clock_slew]
puts [format "eco: before repair %d electrical violators, worst slew %.1f%% of its limit, setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps" \
  $pre_electrical $pre_slew $pre_setup $pre_hold $pre_clock_slew]

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------
# A swap between the L, R and SL flavours of a cell keeps its footprint,
# pins and metal, so every wire stays as routed and the extraction stays
# valid. The swaps run before the incremental global route is opened: the
# global router marks the nets of a swapped cell dirty and deletes their
# wires when it closes, which is how an earlier version of this stage lost
# a swapped cell's wires.
#
# Flavours from fast to slow: SL, L, R.
set vt_faster {R L L SL}
set vt_slower {SL L L R}

proc undo_swaps {undo} {
  foreach {inst vt} $undo { swap_vt $inst $vt }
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
    set net [net_of $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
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

# Clock-pin slew: the driver of a clock net whose flip-flop pins stand over
# the target takes the SL flavour, three rounds at most
set clock_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach name [dict keys [clock_slew_pins]] {
    set inst [[block] findInst $name]
    set old [[$inst getMaster] getName]
    if {[cell_vt $inst] ni {L R} || ![swap_vt $inst SL]} continue
    puts "eco: clock slew $name $old -> [[$inst getMaster] getName]"
    incr clock_swaps
    incr changed
  }
  if {!$changed} break
}

# Setup and hold by flavour. A swap toward SL speeds a cell up, which takes
# hold slack from every short path through it; a swap toward R slows it
# down, which takes setup slack. A pass only touches a cell whose pin keeps
# the other check's guard, and it undoes a round that left the other check
# worse than before the round. Up to four rounds.
set swap_checks [dict create \
  setup {ends setup_ends  stop SL  table vt_faster  guard_index 2  guard hold_guard \
         other worst_hold  other_target hold_target} \
  hold  {ends hold_ends   stop R   table vt_slower  guard_index 1  guard setup_guard \
         other worst_setup other_target setup_target}]

proc swap_pass {check} {
  global swap_checks
  dict with swap_checks $check {}
  upvar #0 $table flavours $guard guard_value $other_target other_goal
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set other_before [$other]
    set found [$ends]
    if {![llength $found]} break
    set undo {}
    dict for {name cell} [path_cells $found] {
      set inst [lindex $cell 0]
      set vt [cell_vt $inst]
      if {$vt eq $stop || [lindex $cell $guard_index] < $guard_value} continue
      set to [dict get $flavours $vt]
      if {[swap_vt $inst $to]} {
        lappend undo $inst $vt
        puts [format "eco: %s %s %s -> %s (%.1f ps)" $check $name $vt $to \
          [lindex $cell [expr {3 - $guard_index}]]]
      }
    }
    if {![llength $undo]} break
    if {[$other] < min($other_before, $other_goal)} {
      puts [format "eco: %s round %d undone, the other check went from %.1f to %.1f ps" \
        $check $round $other_before [$other]]
      undo_swaps $undo
      break
    }
    incr swaps [expr {[llength $undo] / 2}]
  }
  return $swaps
}

set setup_swaps [swap_pass setup]
set hold_swaps  [swap_pass hold]

# ----------------------------------------------------------------------------
# Cell and net states
# ----------------------------------------------------------------------------
# Master, place and orientation of every cell, and the pins of every net
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_states {} {
  set states {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

set record_start [clock seconds]
set wires_before [wire_records]
set cells_before [cell_states]
set nets_before  [net_states]
puts "eco: [dict size $wires_before] wires recorded in [expr {[clock seconds] - $record_start}] s"

# ----------------------------------------------------------------------------
# Repairs on new wires
# ----------------------------------------------------------------------------
# Buffers, hold cells, other footprints and wire rules need new wires, and
# run only with RBM_ECO_NEW_WIRES=1. The flow's default remains the flavour
# swaps alone: with 33 hold buffers on the routed bank the incremental route
# ended with no marker, but it had moved one branch of an untouched net
# beside a new buffer, which the stage rejects.
set new_wires [expr {[info exists ::env(RBM_ECO_NEW_WIRES)] && $::env(RBM_ECO_NEW_WIRES)}]
set upsized         0
set rule_nets       {}
set leaf_buffers    0
set hold_buffers    0
set resizer_buffers 0
set touched_cells   {}
set touched_nets    {}
set markers         0
set route_minutes   0.0
set route_attempts  0
set route_session   0
set reroute_causes  [dict create repair {} neighbour {} global_route {} access_point {}]

if {$new_wires} {
  # From here every change goes through the incremental global route, which
  # gives new guides to the nets whose pins change or move.
  global_route -start_incremental

  # Next stronger cell of the same function and flavour, outside the
  # don't-use list
  proc stronger_master {master} {
    if {![regexp {^(.*?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> family whole fraction tail vt]} {
      return ""
    }
    set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set best ""
    set best_strength 0
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {![regexp "^[string map {. \\.} $family]x(\\d+)(?:p(\\d+))?f?_ASAP7_75t_${vt}\$" $name -> cwhole cfraction]} continue
        if {[regexp {x\d+p\d+|xp} $name]} continue
        set cstrength [expr {$cwhole + ($cfraction eq "" ? 0 : "0.$cfraction")}]
        if {$cstrength <= $strength} continue
        if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
        if {$best eq "" || $cstrength < $best_strength} {
          set best $candidate
          set best_strength $cstrength
        }
      }
    }
    return $best
  }

  # Slew left after the swaps. A cell driver takes the next stronger cell. A
  # port's net runs from the north edge down the 6 um plain channel between
  # banks, where no cell can stand, so its wire takes double width and
  # spacing from M3 to M7. Its pins do not change, so it keeps the guides of
  # the main route, and the detailed router lays it again under the new rule.
  set channel_rule [odb::dbTechNonDefaultRule_create [block] eco_channel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set number [$layer getRoutingLevel]
    set layer_rule [odb::dbTechLayerRule_create $channel_rule $layer]
    set wide [expr {$number >= 3 && $number <= 7}]
    $layer_rule setWidth   [expr {$wide ? 2 * [$layer getWidth] : [$layer getWidth]}]
    $layer_rule setSpacing [expr {$wide ? 2 * [$layer getSpacing] : [$layer getSpacing]}]
  }

  set handled {}
  foreach name [electrical_pins] {
    set net [net_of $name]
    if {$net eq "NULL" || [dict exists $handled [$net getName]]} continue
    dict set handled [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      if {![llength [$net getBTerms]]} continue
      $net setNonDefaultRule $channel_rule
      dict set rule_nets [$net getName] $net
      puts "eco: slew [$net getName] takes rule eco_channel"
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} continue
    puts "eco: slew [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
    incr upsized
  }

  # Clock-pin slew left after the swaps is wire-bound: the far flip-flops of
  # the leaf net move to a new leaf buffer of the driver's cell, placed at
  # their centre. Pins within 4 ps of the target go with them.
  dict for {name pins} [clock_slew_pins] {
    set driver [[block] findInst $name]
    set net [[$driver findITerm Y] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [cell_vt [$iterm getInst]] eq ""} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_clock] || [typical_slew $pin] <= $clock_slew_target - 4.0} continue
      lappend loads $pin
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + [to_um $x]}]
      set sum_y [expr {$sum_y + [to_um $y]}]
    }
    if {[llength $loads] < 2} continue
    incr leaf_buffers
    set count [llength $loads]
    set place [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $loads -location $place \
      -buffer_name eco_clock -net_name eco_clock_net
    set leaf [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    $leaf setSigType CLOCK
    puts "eco: clock slew $name: $count flip-flops to [[[$leaf getFirstOutput] getInst] getName] at $place"
  }

  # Hold at bank inputs: a delay buffer on the top side ahead of the bank pin,
  # up to three rounds, while the pin stays under its target
  set hold_cell BUFx2_ASAP7_75t_R
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path_end [hold_ends] {
      if {[block_pin [$path_end pin]]} { lappend pins [$path_end pin] [get_property $path_end slack] }
    }
    if {![llength $pins]} break
    foreach {pin slack} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set bank_box [[$iterm getInst] getBBox]
      set pin_box [$iterm getBBox]
      set place [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                      [to_um [expr {[$bank_box yMin] - [um 2.0]}]]]
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $place \
        -buffer_name eco_hold -net_name eco_hold_net
      incr hold_buffers
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      puts [format "eco: hold %s %.1f ps, %s (%s) at %s" [get_full_name $pin] $slack [$buffer getName] $hold_cell $place]
    }
  }

  # Other hold misses go to the resizer, which buffers only. RBM_ECO_HOLD_TARGET
  # (ps) raises its target alone, so that a block that meets hold still gets
  # a few buffers and the incremental route can be run on a routed block.
  set resizer_hold_target $hold_target
  if {[info exists ::env(RBM_ECO_HOLD_TARGET)]} {
    set resizer_hold_target $::env(RBM_ECO_HOLD_TARGET)
    if {![string is double -strict $resizer_hold_target]} {
      error "eco: RBM_ECO_HOLD_TARGET '$resizer_hold_target' is not a number of ps"
    }
    puts "eco: resizer hold target $resizer_hold_target ps"
  }
  set repair_start [llength [[block] getInsts]]
  if {[worst_hold] < $resizer_hold_target} {
    repair_timing -hold -hold_margin $resizer_hold_target -skip_pin_swap -skip_gate_cloning -skip_vt_swap \
      -skip_size_down -max_buffer_percent 1
  }
  set resizer_buffers [expr {[llength [[block] getInsts]] - $repair_start}]

  # --------------------------------------------------------------------------
  # Legalization
  # --------------------------------------------------------------------------
  # Only new and resized cells move: every other cell is held fixed, so that
  # no routed pin moves under a wire. The top's padding of one site stays.
  set held {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set old_master [lindex [dict get $cells_before $name] 0]
    if {[regsub {_(L|R|SL)$} $old_master {}] ne [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Touched nets
  # --------------------------------------------------------------------------
  # A cell is touched if it is new, moved, turned or changed footprint, and a
  # net if it has a pin on a touched cell, a new rule, or other pins than
  # before. A flavour swap touches nothing.
  set touched_cells {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name]} {
      set old [dict get $cells_before $name]
      if {[lrange $old 1 end] eq [lrange $state 1 end] &&
          [regsub {_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_(L|R|SL)$} [lindex $state 0] {}]} continue
    }
    dict set touched_cells $name $inst
  }
  set touched_nets $rule_nets
  dict for {name inst} $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
  }
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched_nets $name $net
    }
  }
  set reroute_causes [dict create repair [dict keys $touched_nets] neighbour {} global_route {} access_point {}]

  # Neighbour nets
  # A cell that abuts a touched cell in its row can get other access points,
  # so its nets are rerouted too. The top's padding leaves two free sites
  # between cells, so a cell within two sites counts as abutting.
  set abut_gap [um [expr {2 * $site_width}]]
  set row_cells {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbour_cells {}
  dict for {name inst} $touched_cells {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $row_cells [$box yMin]]} continue
    foreach cell [dict get $row_cells [$box yMin]] {
      lassign $cell x1 x2 other
      if {[dict exists $touched_cells [$other getName]]} continue
      if {$x2 < [$box xMin] - $abut_gap || $x1 > [$box xMax] + $abut_gap} continue
      dict set neighbour_cells [$other getName] $other
    }
  }
  dict for {name inst} $neighbour_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
      dict set touched_nets [$net getName] $net
      dict lappend reroute_causes neighbour [$net getName]
    }
  }

  set rerouted 0
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts [format "eco: %d cells new, resized or moved, %d abutting cells; %d nets touched (%d by repair, %d neighbour nets), %d wires removed" \
    [dict size $touched_cells] [dict size $neighbour_cells] [dict size $touched_nets] \
    [llength [dict get $reroute_causes repair]] [llength [dict get $reroute_causes neighbour]] $rerouted]
  global_route -end_incremental -verbose {*}[expr {$level eq "rbm_top" ? {-allow_congestion} : {}}]

  # The global router may also have taken the wires of nets it found dirty;
  # those count as touched. Every net keeps its guides: an untouched net
  # without guides cannot be rerouted once the router has to rip it up.
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched_nets $name]} continue
    if {[$net getWire] eq "NULL" && [dict exists $wires_before $name] && [dict get $wires_before $name] ne ""} {
      puts "eco: the global router removed the wire of $name"
      dict set touched_nets $name $net
      dict lappend reroute_causes global_route $name
    }
  }
  set unguided {}
  dict for {name net} $touched_nets {
    if {[llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} { lappend unguided $name }
  }
  if {[llength $unguided]} {
    error "eco: touched nets without guides: [lrange $unguided 0 9]"
  }

  # Untouched wires still as recorded before the route
  set changed {}
  dict for {name record} $wires_before {
    if {[dict exists $touched_nets $name]} continue
    set net [[block] findNet $name]
    if {$net eq "NULL" || [wire_record $net] ne $record} { lappend changed $name }
  }
  if {[llength $changed]} {
    error "eco: untouched wires changed before the detailed route: [lrange $changed 0 9]"
  }

  # --------------------------------------------------------------------------
  # Detailed route of the touched nets
  # --------------------------------------------------------------------------
  # Nets that keep their wire are routed already, so the router's first rounds
  # route only the touched nets. The first round still visits the whole die.
  # An attempt that stops for want of an access point names the pin: its net
  # loses its wire as well and the route is run again, three attempts at
  # most. Any other router error fails the stage.
  set route_session [expr {[dict size $touched_nets] > 0}]
  if {$route_session} {
    save_stage 5_2_eco_guided
  }
  set route_start [clock seconds]
  for {set attempt 1} {$route_session && $attempt <= 3} {incr attempt} {
    set route_attempts $attempt
    puts "eco: route attempt $attempt, [dict size $touched_nets] touched nets"
    file delete $build/5_2_eco_route.status $build/5_2_eco_routed.odb
    set file [open $build/5_2_eco_route.nets w]
    puts $file [join [dict keys $touched_nets] \n]
    close $file

    set ::env(RBM_ECO_ROUTE) 1
    exec openroad -no_init -exit $eco_script >@ stdout 2>@ stderr
    unset ::env(RBM_ECO_ROUTE)

    set file [open $build/5_2_eco_route.status]
    set status [read $file]
    close $file
    if {[lindex $status 0] eq "routed"} {
      lassign $status - markers compared changed unrouted
      break
    }
    lassign $status - names message
    set added {}
    foreach name $names {
      if {[dict exists $touched_nets $name]} continue
      dict set touched_nets $name [[block] findNet $name]
      dict lappend reroute_causes access_point $name
      lappend added $name
    }
    puts "eco: route attempt $attempt stopped ($message) on nets $names, added: $added"
    if {![llength $added]} {
      error "eco: route attempt $attempt stopped on nets already rerouted: $names"
    }
    if {$attempt == 3} {
      error "eco: detailed route stopped in all three attempts"
    }
  }
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

  set file [open $build/reports/5_2_eco.rerouted w]
  dict for {cause names} $reroute_causes {
    puts "eco: [llength $names] nets rerouted for $cause"
    foreach name $names { puts $file "$name\t$cause" }
  }
  close $file
}

# Untouched wires, compared before the database is written, since the
# extraction below rewrites them
if {!$route_session} {
  set changed {}
  set compared 0
  set unrouted {}
  dict for {name record} $wires_before {
    set net [[block] findNet $name]
    set now [expr {$net eq "NULL" ? "removed" : [wire_record $net]}]
    incr compared
    if {$now ne $record} { lappend changed $name }
  }
}
puts "eco: router markers $markers; [llength $changed] of $compared untouched wires changed; [llength $unrouted] touched nets without a wire"

if {$markers || [llength $changed] || [llength $unrouted]} {
  if {$route_session} {
    file rename -force $build/5_2_eco_routed.odb $build/5_2_eco_rejected.odb
  } else {
    save_stage 5_2_eco_rejected
  }
  error "eco: incremental route rejected: $markers markers, untouched wires changed [lrange $changed 0 9], unrouted [lrange $unrouted 0 9]"
}

# ----------------------------------------------------------------------------
# Database, then extraction of the result
# ----------------------------------------------------------------------------
# A database routed in a route session is extracted in a session of its own
if {$route_session} {
  file rename -force $build/5_2_eco_routed.odb $build/5_2_eco.odb
  puts "saved $build/5_2_eco.odb"
  set ::env(RBM_ECO_EXTRACT) [list 5_2_eco $build/5_2_eco_repaired.spef]
  exec openroad -no_init -exit $eco_script >@ stdout 2>@ stderr
  unset ::env(RBM_ECO_EXTRACT)
} else {
  save_stage 5_2_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco_repaired.spef
}
set rule_names [dict keys $rule_nets]
foreach corner $eco_corners {
  read_spef -corner $corner $build/5_2_eco_repaired.spef
}
read_constraints_built func

foreach name [electrical_pins] {
  puts "eco: over a limit, left for the next build: $name"
}
dict for {name pins} [clock_slew_pins] {
  puts "eco: clock slew over $clock_slew_target ps behind $name: $pins"
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -sort_by_slack] {
  puts [format "eco: hold miss left for the next build: %s %.1f ps" \
    [get_full_name [$path_end pin]] [get_property $path_end slack]]
}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -sort_by_slack] {
  puts [format "eco: setup miss left for the next build: %s %.1f ps" \
    [get_full_name [$path_end pin]] [get_property $path_end slack]]
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
flow_checks 1
stage_report 5_2_eco [dict create \
  electrical_before        $pre_electrical \
  electrical_after         [electrical_violators] \
  worst_slew_before_pct    [format %.1f $pre_slew] \
  worst_slew_after_pct     [format %.1f [worst_slew_pct]] \
  clock_slew_before_ps     [format %.1f $pre_clock_slew] \
  clock_slew_after_ps      [format %.1f [worst_clock_slew]] \
  setup_before_repair_ps   [format %.1f $pre_setup] \
  hold_before_repair_ps    [format %.1f $pre_hold] \
  drivers_to_slvt          $swapped \
  clock_slew_swaps         $clock_swaps \
  setup_swaps              $setup_swaps \
  hold_swaps               $hold_swaps \
  drivers_upsized          $upsized \
  channel_rule_nets        [llength $rule_names] \
  leaf_buffers             $leaf_buffers \
  bank_hold_buffers        $hold_buffers \
  resizer_hold_buffers     $resizer_buffers \
  cells_touched            [dict size $touched_cells] \
  nets_rerouted            [dict size $touched_nets] \
  nets_repair              [llength [dict get $reroute_causes repair]] \
  nets_neighbour           [llength [dict get $reroute_causes neighbour]] \
  nets_global_route        [llength [dict get $reroute_causes global_route]] \
  nets_access_point        [llength [dict get $reroute_causes access_point]] \
  route_attempts           $route_attempts \
  wires_compared           $compared \
  wires_changed            [llength $changed] \
  router_markers           $markers \
  route_minutes            [format %.1f $route_minutes] \
  stage_minutes            [format %.1f [expr {([clock seconds] - $stage_start) / 60.0}]] \
  {*}[corner_figures]]
file delete $build/5_2_eco_routed.spef $build/5_2_eco_repaired.spef $build/5_2_eco_guided.odb \
  $build/5_2_eco_route.nets $build/5_2_eco_route.status
