# ============================================================================
# scan_reorder.tcl : scan chains reordered along the built clock tree
# ============================================================================

# Uses clock_domain, driving_register, flop_center and remove_dead of
# scan_stitch.tcl, and arrival, clock_source and flop_means of cts.tcl.

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that feeds the first scan input: past the buffers behind scan_in
# that each drive only the next
proc chain_head {index} {
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Pin that the last flop feeds toward scan_out: the port, or the first of
# the buffers ahead of it that each drive only the next
proc chain_tail {index} {
  set pin [[block] findBTerm "scan_out\[$index\]"]
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $pin }
    if {[llength [net_loads $net]] + [llength [$net getBTerms]] != 1} { return $pin }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
}

# Scan flops whose SI a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Whether a net reaches a pin or port through buffers
proc feeds {net target} {
  if {$net eq [$target getNet]} { return 1 }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [feeds [[$inst findITerm Y] getNet] $target]} { return 1 }
  }
  return 0
}

# Flops in shift order from a chain's head net; empty for a chain that
# enters a block
proc chain_flops {head} {
  set flops {}
  set seen {}
  set net $head
  while {1} {
    set next [scan_loads $net]
    if {![llength $next]} { return $flops }
    if {[llength $next] > 1} {
      error "scan_reorder: net [$net getName] feeds [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} { error "scan_reorder: chain loops at [$flop getName]" }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# ----------------------------------------------------------------------------
# Order along the clock tree
# ----------------------------------------------------------------------------
# Clock drivers from the port down to a flop: buffers, inverters and gates
proc clock_branch {flop} {
  set branch {}
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set branch [linsert $branch 0 [$inst getName]]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} break
  }
  return $branch
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Flops of one leaf from the nearest to the last placed on
proc nearest_path {flops from} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set i 0
    foreach flop $flops {
      set d [distance $from [flop_center $flop]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
      incr i
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set from [flop_center $flop]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# Walks a subtree from the last placed point: each step takes the nearer of
# the node's own flops and its child subtrees (by their flops' centre)
proc walk_tree {node} {
  global walk_children walk_flops walk_centre walk_order walk_from
  set items [dict get $walk_children $node]
  if {[dict exists $walk_flops $node]} { lappend items [list flops $node] }
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set i 0
    foreach item $items {
      if {[lindex $item 0] eq "flops" && [llength $item] == 2} {
        set d inf
        foreach flop [dict get $walk_flops $node] {
          set d [expr {min($d, [distance $walk_from [flop_center $flop]])}]
        }
      } else {
        set d [distance $walk_from [dict get $walk_centre $item]]
      }
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
      incr i
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if {[lindex $item 0] eq "flops" && [llength $item] == 2} {
      set path [nearest_path [dict get $walk_flops $node] $walk_from]
      lappend walk_order {*}$path
      set walk_from [flop_center [lindex $path end]]
    } else {
      walk_tree $item
    }
  }
}

# Depth-first walk of the tree over a chain's flops, from the scan_in
# port. A hold check between two flops carries the derate of every clock
# stage they do not share, and the per-leaf delay stages and gate subtrees
# make that 100 to 400 ps for neighbours on different leaves. So the flops
# of one leaf stay together, and the walk moves on to the nearest leaf in
# the tree.
proc tree_order {flops start} {
  global walk_children walk_flops walk_centre walk_order walk_from
  set walk_children [dict create {} {}]
  set walk_flops    {}
  set walk_centre   {}
  set walk_order    {}
  set walk_from     $start
  set sums {}
  foreach flop $flops {
    set parent {}
    lassign [flop_center $flop] x y
    foreach node [clock_branch $flop] {
      if {![dict exists $walk_children $node]} {
        dict set walk_children $node {}
        dict lappend walk_children $parent $node
      }
      set sum [expr {[dict exists $sums $node] ? [dict get $sums $node] : {0 0 0}}]
      dict set sums $node [lmap value $sum add [list $x $y 1] { expr {$value + $add} }]
      set parent $node
    }
    dict lappend walk_flops $parent $flop
  }
  dict for {node sum} $sums {
    lassign $sum x y count
    dict set walk_centre $node [list [expr {double($x) / $count}] [expr {double($y) / $count}]]
  }
  walk_tree {}
  return $walk_order
}

# ----------------------------------------------------------------------------
# Chain end
# ----------------------------------------------------------------------------
proc crossing_stage {flop} {
  set from [driving_register [$flop findITerm D]]
  if {$from eq ""} { return 0 }
  return [expr {[clock_domain [$from findITerm CLK]] ne [clock_domain [$flop findITerm CLK]]}]
}

# A chain must not end on the first stage behind a crossing, so the last
# flop that is not one goes to the end
proc safe_end {flops} {
  if {![crossing_stage [lindex $flops end]]} { return $flops }
  for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
    set candidate [lindex $flops $i]
    if {![crossing_stage $candidate]} {
      return [concat [lreplace $flops $i $i] [list $candidate]]
    }
  }
  error "scan_reorder: every flop of the chain is behind a crossing"
}

# ----------------------------------------------------------------------------
# Chain ends near the mean clock arrival
# ----------------------------------------------------------------------------
# scan_in and scan_out are timed in the functional mode too (a multicycle
# of two), so a chain's first and last flops are port registers, and
# sign-off holds every port register within 5% of the period of their mean
# clock arrival at each corner. The walk starts at the flop nearest
# scan_in, whatever its clock: in top 10 that was a pop-header register of
# u_bank3, clocked 88.1 ps after the mean at the slow corner against a
# limit of 58.8 ps. So each end must take its clock within end_window_ps of
# its clock's mean flop arrival at the slow corner. An end that does not
# stays where it is in the chain, and the flop nearest it on the die that
# does takes the end; a chain whose ends are near the mean keeps its order.
set end_window_ps 20.0

proc near_mean {flop means} {
  global end_window_ps
  set iterm [$flop findITerm CLK]
  set port [lindex [clock_source $iterm] 0]
  if {![dict exists $means $port]} {
    error "scan_reorder: no mean clock arrival for [$flop getName] (clock '$port')"
  }
  return [expr {abs([arrival $iterm] - [dict get $means $port]) <= $end_window_ps}]
}

# Index of the flop nearest the one at index end among those near the mean
# (for the tail, also neither the head nor behind a crossing); -1 if there
# is none
proc end_substitute {flops end means tail} {
  set from [flop_center [lindex $flops $end]]
  set best -1
  set best_distance inf
  set i 0
  foreach flop $flops {
    if {$i != $end && (!$tail || ($i > 0 && ![crossing_stage $flop]))} {
      set d [distance $from [flop_center $flop]]
      if {$d < $best_distance && [near_mean $flop $means]} {
        set best $i
        set best_distance $d
      }
    }
    incr i
  }
  return $best
}

proc chain_ends {flops means} {
  if {![near_mean [lindex $flops 0] $means]} {
    set i [end_substitute $flops 0 $means 0]
    if {$i < 1} { error "scan_reorder: no flop of the chain can head it (near its mean)" }
    set flops [linsert [lreplace $flops $i $i] 0 [lindex $flops $i]]
  }
  if {![near_mean [lindex $flops end] $means]} {
    set i [end_substitute $flops [expr {[llength $flops] - 1}] $means 1]
    if {$i < 1} {
      error "scan_reorder: no flop of the chain can end it (near its mean and not behind a crossing)"
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each SI goes straight onto the previous flop's output net. Buffers left
# driving nothing are removed, and electrical repair buffers the new nets.
proc restitch {flops head tail} {
  set previous $head
  set old {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne $previous} {
      $si disconnect
      $si connect $previous
      lappend old [$net getName]
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set net [$tail getNet]
  if {$net ne $previous} {
    $tail disconnect
    $tail connect $previous
    lappend old [$net getName]
  }
  foreach name [lsort -unique $old] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} { remove_dead $net }
  }
}

proc chain_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [flop_center $from] x1 y1
    lassign [flop_center $to] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [to_um $length]
}

proc leaf_changes {flops} {
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr changes }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
# Every chain of the level's own flops keeps its ports, flops and length,
# so the axi_clk chain keeps only axi_clk flops. The chain record of
# stitching is written again in the new order.
proc scan_reorder {} {
  global build
  set indexes {}
  foreach bterm [[block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend indexes $index }
  }

  set means [flop_means]
  set lines {}
  set summary {}
  foreach index [lsort -integer $indexes] {
    set head  [chain_head $index]
    set flops [chain_flops $head]
    if {![llength $flops]} continue
    set tail [chain_tail $index]
    if {![feeds [[[lindex $flops end] findITerm QN] getNet] $tail]} {
      error "scan_reorder: chain $index does not end at scan_out\[$index\]"
    }

    set box [[lindex [[[block] findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set order [chain_ends [safe_end [tree_order $flops $start]] $means]
    restitch $order $head $tail
    if {[chain_flops $head] ne $order || [[[lindex $order end] findITerm QN] getNet] ne [$tail getNet]} {
      error "scan_reorder: chain $index is not in the new order after stitching"
    }

    set position 0
    foreach flop $order {
      lappend lines "$index\t$position\t[$flop getName]"
      incr position
    }
    set offsets {}
    foreach flop [list [lindex $order 0] [lindex $order end]] {
      set iterm [$flop findITerm CLK]
      lappend offsets [expr {[arrival $iterm] - [dict get $means [lindex [clock_source $iterm] 0]]}]
    }
    lappend summary [format "chain %2d  scan_in\[%d\]  %5d flops  %8.0f um  leaf changes %4d (stitched %8.0f um, %4d)  ends %+.1f %+.1f ps" \
                       $index $index [llength $order] [chain_length $order] [leaf_changes $order] \
                       [chain_length $flops] [leaf_changes $flops] {*}$offsets]
  }
  set file [open $build/reports/scan_chains.tsv w]
  puts $file [join $lines \n]
  close $file
  set file [open $build/reports/scan_chains.rpt w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]
}
