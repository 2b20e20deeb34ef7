# ============================================================================
# cts.tcl : clock tree, post-tree repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/tcl/checks.tcl
source $flow_dir/tcl/scan_stitch.tcl
source $flow_dir/tcl/scan_reorder.tcl
source $flow_dir/tcl/hold_classes.tcl

open_stage 3_place $repair_corners
read_constraints func
set_layers

# ----------------------------------------------------------------------------
# Bank clock pins off the tree (top)
# ----------------------------------------------------------------------------
# A bank clocks its flops its own tree's delay after its pin, so it gets an
# early branch of its own after the tree is built.
set bank_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "rbm_bank"} continue
  set iterm [$inst findITerm clk]
  lappend bank_clocks $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Most flops sit behind a clock gate. With the gates' subtree delay taken
# into account the tree builder balanced the gates so poorly that their
# clock pins spread over 160 ps, so the tree is built without it and the
# free-running flops are delayed to the gated ones below. The SRAMs are then
# plain sinks of the register tree, clocked about 80 ps ahead of the flops,
# which eases their 50 ps hold.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               $clock_buffers \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------
# The tree builder clusters by count as well as distance, so a leaf can
# gather flops that lie far apart, such as the AXI4-Lite port registers near
# three different channels (up to 120 um in top 4b, where one axi_clk pin
# read 60.9 ps of slew at the typical corner against 60 ps). Each leaf's
# loads are split along their longer side until a group spans at most
# leaf_span um, and each group of a split leaf, or a leaf whose driver lies
# over leaf_reach um from a load, gets a BUFx8 at its centre. The tree
# builder's dummy loads are buffers with no output net and count as loads.
set leaf_span  25.0
set leaf_reach 30.0

proc leaf_groups {loads} {
  global leaf_span
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width  [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [to_um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$width + $height <= $leaf_span || [llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

set leaf_buffers 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok driver_x driver_y
  set reach 0.0
  set loads {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[string match {BUF*} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} { set inner 1 }
    lassign [$iterm getAvgXY] ok x y
    set reach [expr {max($reach, [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
    lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
  }
  if {$inner || ![llength $loads]} continue
  set groups [leaf_groups $loads]
  if {[llength $groups] == 1 && $reach <= $leaf_reach} continue
  foreach group $groups {
    set x [to_um [mean [lmap load $group { lindex $load 1 }]]]
    set y [to_um [mean [lmap load $group { lindex $load 2 }]]]
    insert_buffer -net [get_nets [$net getName]] -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_cell BUFx8_ASAP7_75t_L -location [list $x $y] -buffer_name clkleaf
    incr leaf_buffers
  }
}
puts "cts: $leaf_buffers leaf buffers on nets spanning over $leaf_span um or reaching over $leaf_reach um"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far SRAM clock pins (revised outline)
# ----------------------------------------------------------------------------
# An SRAM clock pin takes 25 fF. In revised bank 1 the branch net of
# clkbuf_3_7__f_clk carried two of them, one 74 um from its driver, and was
# routed 63 um on M3: its near loads read up to 225 ps of slew at the slow
# corner, and the leaf behind them clocked the 32 port registers of one owned
# word 69.0 ps after the port registers' mean against 58.8 ps. An SRAM clock
# pin over sram_clock_reach um from its driver gets a BUFx12 halfway there,
# which takes the pin and its wire off the shared net. The base bank was
# signed off without the rule (its port registers within 14.2 ps, the same
# far pin on a branch that serves no port register), and keeps its tree;
# the top's SRAMs are left as they are. 0 turns the rule off, and leaves
# the database as the stage made it before the rule.
set sram_clock_reach [expr {$level eq "rbm_bank" ? [dict get {base 0.0 revised 40.0} $variant] : 0.0}]
set sram_buffers 0
if {$sram_clock_reach > 0.0} {
  foreach inst [[block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$iterm getAvgXY] ok x y
    set reach [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$reach <= $sram_clock_reach} continue
    insert_buffer -net [get_nets [$net getName]] -load_pins [list [get_pins [$inst getName]/clk]] \
      -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clksram \
      -location [list [to_um [expr {($x + $driver_x) / 2}]] [to_um [expr {($y + $driver_y) / 2}]]]
    puts [format "cts: %s clock pin %.1f um from %s, buffered" [$inst getName] $reach [[$driver getInst] getName]]
    incr sram_buffers
  }
  puts "cts: $sram_buffers SRAM clock buffers (reach over $sram_clock_reach um)"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Free-running flops onto the gated flops' arrival
# ----------------------------------------------------------------------------
# Clock port of a clock pin and whether a clock gate lies on its way there
proc clock_source {iterm} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      return [list [expr {$port eq "" ? "" : [$port getName]}] $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} { return [list "" $gated] }
  }
  return [list "" $gated]
}

proc clock_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

set gated_arrivals {}
set free_by_leaf   {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  lassign [clock_source $iterm] port gated
  if {$gated} {
    dict lappend gated_arrivals $port [arrival $iterm]
  } else {
    dict lappend free_by_leaf [list $port [[$iterm getNet] getName]] $iterm
  }
}

# Each leaf's free flops get a chain of BUFx4 stages, about 28 ps each at
# the slow corner, placed at their centre
set stage_ps   28.0
set delay_bufs 0
# With no pins the chain drives every load of the net
proc delay_chain {net pins location stages} {
  global delay_bufs
  set loads [expr {[llength $pins] ? [list -load_pins $pins] : {}}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -net $net {*}$loads -buffer_cell BUFx4_ASAP7_75t_L \
                  -location $location -buffer_name clkdelay]
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    incr delay_bufs
  }
}

set targets [dict map {port values} $gated_arrivals { mean $values }]
dict for {key iterms} $free_by_leaf {
  lassign $key port leaf_net
  if {![dict exists $targets $port]} continue
  set pins [lmap iterm $iterms { clock_pin $iterm }]
  set arrivals [lmap iterm $iterms { arrival $iterm }]
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set stages [expr {int(round(([dict get $targets $port] - [mean $arrivals]) / $stage_ps))}]
  delay_chain [get_nets $leaf_net] $pins [list [to_um [mean $xs]] [to_um [mean $ys]]] $stages
}
dict for {port target} $targets {
  puts [format "cts: free %s flops delayed toward the gated ones at %.1f ps" $port $target]
}
puts "cts: $delay_bufs delay buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Mean flop arrival of each clock at the slow corner
proc flop_means {} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    dict lappend arrivals [lindex [clock_source $iterm] 0] [arrival $iterm]
  }
  return [dict map {port values} $arrivals { mean $values }]
}

# ----------------------------------------------------------------------------
# Bank clock branch (top)
# ----------------------------------------------------------------------------
# A repeated trunk from the first buffer on clk to the middle of the bank
# row, then one buffer for each pair of banks and one under each bank's
# clock pin. Stages ahead of each bank buffer then bring the bank's flops,
# its Liberty's tree delay after the pin, onto the top's clk flops. A single
# unrepeated trunk across the band was 200 ps slow at placement and slower
# again with routed wires.
proc bank_tree_delay {} {
  set file [open [bank_views]/rbm_bank_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "cts: the bank's slow view has no max_clock_tree_path"
  }
  return $delay
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# New clock buffer driven by net, and the net it drives
proc branch_buffer {name master net x y} {
  set buffer [place_buffer $name $master $x $y]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create [block] ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return [list $buffer $out]
}

set repeater_step 100.0

if {[llength $bank_clocks]} {
  # The root is the buffer on the clk port with the widest fan-out
  set root_net ""
  set root_inst ""
  set root_fanout 0
  foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > $root_fanout} {
      set root_net $net
      set root_inst $inst
      set root_fanout [llength [$net getITerms]]
    }
  }
  if {$root_net eq ""} { error "cts: no root buffer on clk" }
  puts "cts: bank branch from [$root_net getName]"

  # Trunk repeaters along an L from the root up to the branch row, then
  # along it to the middle of the bank pins
  set pins {}
  foreach iterm $bank_clocks {
    lappend pins [list [to_um [lindex [$iterm getAvgXY] 1]] $iterm]
  }
  set pins [lsort -real -index 0 $pins]
  set pin_xs [lmap pin $pins { lindex $pin 0 }]
  set branch_y [expr {$bank_y - 3.0}]
  lassign [$root_inst getLocation] root_x root_y
  set root_x [to_um $root_x]
  set root_y [to_um $root_y]
  set middle_x [mean $pin_xs]
  set rise [expr {abs($branch_y - $root_y)}]
  set length [expr {$rise + abs($middle_x - $root_x)}]
  set repeaters [expr {int($length / $repeater_step)}]
  set net $root_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {$length * $index / ($repeaters + 1)}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($branch_y > $root_y ? $along : -$along)}]
    } else {
      set x [expr {$root_x + ($middle_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $branch_y
    }
    set net [lindex [branch_buffer bank_clk_repeater_$index BUFx12_ASAP7_75t_L $net $x $y] 1]
  }
  set trunk_net [lindex [branch_buffer bank_clk_trunk BUFx12_ASAP7_75t_L $net $middle_x $branch_y] 1]
  puts [format "cts: bank trunk %.0f um with %d repeaters" $length $repeaters]

  # One buffer for each pair of banks, then one under each clock pin
  set bank_buffers {}
  set index 0
  foreach half [list [lrange $pins 0 1] [lrange $pins 2 end]] side {west east} {
    set half_x [mean [lmap pin $half { lindex $pin 0 }]]
    set half_net [lindex [branch_buffer bank_clk_$side BUFx12_ASAP7_75t_L $trunk_net $half_x $branch_y] 1]
    foreach pin $half {
      lassign $pin x iterm
      lassign [branch_buffer bank_clk_$index BUFx8_ASAP7_75t_L $half_net $x $branch_y] buffer net
      $iterm connect $net
      lappend bank_buffers [list $buffer $iterm $x]
      incr index
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # The branch alone reached the bank pins 64 ps after their target in top 3
  # (339 ps against 275 ps), so the rest of the clk tree takes stages at the
  # root until every bank pin is early, and the stages ahead of each bank
  # buffer below make up the difference.
  proc bank_late {} {
    global bank_buffers
    set target [expr {[dict get [flop_means] clk] - [bank_tree_delay]}]
    set latest [tcl::mathfunc::max {*}[lmap entry $bank_buffers { arrival [lindex $entry 1] }]]
    return [expr {$latest - $target}]
  }
  set branch_first [expr {$repeaters ? "bank_clk_repeater_1" : "bank_clk_trunk"}]
  set root_stages 0
  set first_late [bank_late]
  while {[set late [bank_late]] > 0.0 && $root_stages < 8} {
    set tree_pins {}
    foreach iterm [$root_net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[[$iterm getInst] getName] eq $branch_first} continue
      lappend tree_pins [clock_pin $iterm]
    }
    set stages [expr {int(ceil($late / $stage_ps))}]
    delay_chain $root_net $tree_pins [list $root_x $root_y] $stages
    incr root_stages $stages
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  if {$late > 0.0} {
    error [format "cts: the bank pins stay %.1f ps late after %d root stages" $late $root_stages]
  }
  puts [format "cts: bank pins %.1f ps late, %d stages at the clk root, then %.1f ps" \
    $first_late $root_stages $late]

  set target [expr {[dict get [flop_means] clk] - [bank_tree_delay]}]
  foreach entry $bank_buffers {
    lassign $entry buffer iterm x
    set early [expr {$target - [arrival $iterm]}]
    set stages [expr {int(round($early / $stage_ps))}]
    set pin [get_pins [$buffer getName]/A]
    delay_chain [get_nets -of_objects $pin] [list $pin] [list $x [expr {$branch_y - 1.0}]] $stages
    puts [format "cts: %s clock pin %.1f ps against %.1f ps, %d stages" \
      [[$iterm getInst] getName] [arrival $iterm] $target [expr {max(0, $stages)}]]
  }
  global_connect
}

# ----------------------------------------------------------------------------
# axi_clk onto clk (top)
# ----------------------------------------------------------------------------
# The two clocks exchange data at single-cycle crossings, so the axi_clk
# tree gets stages at its root until its flops meet the clk flops, after the
# clk tree has taken its last stages above.
if {$level eq "rbm_top"} {
  set means [flop_means]
  set stages [expr {int(round(([dict get $means clk] - [dict get $means axi_clk]) / $stage_ps))}]
  set port [[block] findBTerm axi_clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [to_um [$box xMin]] [expr {$bank_y - 3.0}]]
  delay_chain [get_nets [[$port getNet] getName]] {} $location $stages
  puts [format "cts: axi_clk %.1f ps against clk %.1f ps, %d root stages" \
    [dict get $means axi_clk] [dict get $means clk] [expr {max(0, $stages)}]]
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
# The stitch at placement orders flops by location alone, so 4,100 of top
# 4's 6,868 scan links joined flops on different clock leaves, and the
# derated clock path they do not share took 3,579 of its 4,177 hold
# buffers. Each chain is stitched again leaf by leaf in tree order.
scan_reorder

# ----------------------------------------------------------------------------
# Legalization and post-tree constraints
# ----------------------------------------------------------------------------
detailed_placement
read_constraints_built func
estimate_parasitics -placement
read_constraints_built func

report_clock_latency > $build/reports/4_cts_pre_repair.latency
report_checks -path_delay max -format end > $build/reports/4_cts_pre_repair.end
report_checks -path_delay min -format end >> $build/reports/4_cts_pre_repair.end
set pre_setup [sta::worst_slack -max]
set pre_hold  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Setup and hold repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_electrical
estimate_parasitics -placement
read_constraints_built func
repair_setup
repair_hold
set hold_buffers [hold_classes]
repair_electrical
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
flow_checks 1
timing_reports 4_cts
stage_report 4_cts [dict create \
  clock_delay_buffers    $delay_bufs \
  setup_before_repair_ps [format %.1f $pre_setup] \
  hold_before_repair_ps  [format %.1f $pre_hold] \
  {*}[corner_figures] \
  {*}[clock_pin_slews] \
  {*}[concat {*}[lmap {class count} $hold_buffers { list hold_buffers_$class $count }]]]
save_stage 4_cts
