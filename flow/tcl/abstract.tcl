# ============================================================================
# abstract.tcl : the monitor keep-out left open in the top's abstract
# ============================================================================
#
# write_abstract_lef -bloat_occupied_layers obstructs each occupied layer with
# one rectangle over the whole outline. The chip places its monitor in the
# keep-out box, where the block has no cell and no shape on M1 to M4, so
# abstract_open_box takes the box out of the obstructions of every layer from
# the cells' implant layers to M4. M5 to M7 stay obstructed over the whole
# outline, since the block's buses and straps cross the box there.
#
# Plain Tcl, so that it runs in openroad and in tclsh alike.

# Layers of the abstract that the box is taken out of
set abstract_open_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4}

# Rectangle minus box: up to four rectangles (south, north, west, east)
proc abstract_rect_minus {rect box} {
  lassign $rect a0 b0 a1 b1
  lassign $box x0 y0 x1 y1
  if {!($a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1)} {
    return [list $rect]
  }
  set pieces {}
  if {$b0 < $y0} { lappend pieces [list $a0 $b0 $a1 $y0] }
  if {$y1 < $b1} { lappend pieces [list $a0 $y1 $a1 $b1] }
  set c0 [expr {max($b0, $y0)}]
  set c1 [expr {min($b1, $y1)}]
  if {$a0 < $x0} { lappend pieces [list $a0 $c0 $x0 $c1] }
  if {$x1 < $a1} { lappend pieces [list $x1 $c0 $a1 $c1] }
  return $pieces
}

# Rewrite the abstract in place with the box taken out of the obstructions on
# the open layers. Any other statement than RECT on such a layer in OBS is an
# error, so that no shape passes through unread. Returns the count of
# rectangles cut.
proc abstract_open_box {lef box} {
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $key eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $layer in $::abstract_open_layers && $key ne ""} {
      if {$key ne "RECT" || [llength $words] != 6 || [lindex $words 5] ne ";"} {
        error "abstract_open_box: cannot read '$line' on $layer in $lef"
      }
      set rect [lrange $words 1 4]
      set pieces [abstract_rect_minus $rect $box]
      if {$pieces ne [list $rect]} {
        incr cut
      }
      foreach piece $pieces {
        lappend out [format "     RECT  %s ;" [join [lmap v $piece {abstract_number $v}] " "]]
      }
      continue
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $cut
}

# A coordinate as the abstract writes it: no trailing zeros
proc abstract_number {value} {
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}
