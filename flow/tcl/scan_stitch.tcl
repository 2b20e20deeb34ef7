# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------
# Follows the clock pin back through clock gates and buffers to the clock
# port. An inverter on the way marks the domain as inverted.
proc clock_domain {iterm} {
  set suffix ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName]$suffix" }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master -> kind]} {
      if {[string match *INV $kind]} { set suffix [expr {$suffix eq "" ? "_inverted" : ""}] }
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Register that drives a pin's net through buffers, or ""
proc driving_register {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of 2 um, each walked in alternating x direction; descending walks
# the bands from north to south
proc snake {flops descending} {
  set band [um 2.0]
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {$descending} { set sorted [lreverse $sorted] }
  return [lmap entry $sorted { lindex $entry 2 }]
}

# North along the west half of a group, back south along its east half, so
# that both ends of the chain lie at the south pins
proc u_order {flops} {
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [flop_center $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  return [concat [snake $west 0] [snake $east 1]]
}

# Splits flops into count groups of equal size by x
proc split_by_x {flops count} {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [flop_center $inst] 0] $inst }]] { lindex $entry 1 }]
  set groups {}
  set total [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $by_x $first $last]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] scan_port_$name]
    $bterm connect $net
  }
  return $net
}

# Removes cells left driving nothing once a tied scan output is taken over
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead $input }
}

# One chain from port scan_in[index] through flops to scan_out[index]
proc stitch_chain {index flops domains} {
  # A chain must not end on the first stage behind a crossing
  set last [lindex $flops end]
  set from [driving_register [$last findITerm D]]
  if {$from ne "" && [dict get $domains $from] ne [dict get $domains $last]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $flops $i]
      set from [driving_register [$candidate findITerm D]]
      if {$from eq "" || [dict get $domains $from] eq [dict get $domains $candidate]} {
        set flops [concat [lreplace $flops $i $i] [list $candidate]]
        break
      }
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create [block] scan_q_[$flop getName]]
    }
    set previous [$qn getNet]
  }

  set out [[block] findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && $old ne $previous} { remove_dead $old }
  return $flops
}

proc scan_stitch {} {
  global level build

  set flops {}
  set domains {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set domains $inst [clock_domain [$inst findITerm CLK]]
  }

  # Chains by level: two in a bank; at the top one of axi_clk flops on
  # scan_in[8] and seven of clk flops on scan_in[15:9]
  set chains {}
  if {$level eq "rbm_bank"} {
    set index 0
    foreach group [split_by_x $flops 2] {
      dict set chains $index [u_order $group]
      incr index
    }
  } else {
    set axi {}
    set core {}
    foreach inst $flops {
      switch [dict get $domains $inst] {
        axi_clk { lappend axi $inst }
        clk     { lappend core $inst }
        default { error "scan_stitch: [$inst getName] is clocked by '[dict get $domains $inst]'" }
      }
    }
    dict set chains 8 [u_order $axi]
    set index 9
    foreach group [split_by_x $core 7] {
      dict set chains $index [u_order $group]
      incr index
    }
  }
  if {$level eq "rbm_bank"} {
    foreach inst $flops {
      if {[dict get $domains $inst] ne "clk"} {
        error "scan_stitch: [$inst getName] is clocked by '[dict get $domains $inst]'"
      }
    }
  }

  set table [open $build/reports/scan_chains.tsv w]
  set summary {}
  dict for {index members} $chains {
    if {$level eq "rbm_top" && [llength $members] > 1000} {
      error "scan_stitch: chain $index holds [llength $members] flops, more than 1,000"
    }
    set members [stitch_chain $index $members $domains]
    set length 0
    set previous ""
    set position 0
    foreach inst $members {
      puts $table "$index\t$position\t[$inst getName]"
      lassign [flop_center $inst] x y
      if {$previous ne ""} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
      incr position
    }
    lappend summary [format "chain %2d  scan_in\[%d\]  %5d flops  %8.0f um" \
                       $index $index [llength $members] [to_um $length]]
  }
  close $table

  # The tie for unstitched SI pins is no longer needed
  set tie_net [[block] findNet scan_tie_lo]
  if {$tie_net ne "NULL"} {
    set loads [llength [$tie_net getITerms]]
    if {$loads > 1} { error "scan_stitch: [expr {$loads - 1}] SI pins left tied" }
    odb::dbInst_destroy [[block] findInst scan_tie]
    odb::dbNet_destroy $tie_net
  }

  set file [open $build/reports/scan_chains.rpt w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]
}
