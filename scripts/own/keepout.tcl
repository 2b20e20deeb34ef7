# ============================================================================
# keepout.tcl : monitor keep-out clear of cells and M1 to M4 shapes
# ============================================================================
#
# openroad -exit -no_init -threads 4 scripts/own/keepout.tcl
#   env OWN_VARIANT, OWN_ODB (the top's final database), OWN_LEF (its built
#   abstract), OWN_HANDOFF_LEF (the committed abstract)

source [file join [file dirname [info script]] own.tcl]

set check   keepout
set variant $own_variant
if {$variant ni {base revised}} {
  own_stop $check "unknown variant '$variant'"
}
set odb [own_input $check OWN_ODB build/rbm_top/$variant/6_final.odb]
set abstracts [dict create \
  abstract [own_input $check OWN_LEF build/rbm_top/$variant/views/rbm_top.lef] \
  handoff  [own_input $check OWN_HANDOFF_LEF handoff/$variant/rbm_top.lef]]

# ----------------------------------------------------------------------------
# Box in this outline's coordinates, from the specification (keep-out and
# revised outline sections)
# ----------------------------------------------------------------------------
set handle [open doc/spec.rst]
set spec [read $handle]
close $handle
if {![regexp {\* Box: x ([0-9.]+) to ([0-9.]+) um, y ([0-9.]+) to ([0-9.]+) um} $spec -> x0 x1 y0 y1]} {
  own_stop $check "the specification gives no keep-out box"
}
if {$variant eq "revised" && ![regexp {\* Keep-out: revised y ([0-9.]+) to ([0-9.]+) um} $spec -> y0 y1]} {
  own_stop $check "the specification gives no revised keep-out box"
}
set layers {M1 M2 M3 M4}
set box_um [list $x0 $y0 $x1 $y1]

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach name {x0 y0 x1 y1} {
  set $name [expr {round([set $name] * $dbu)}]
}

proc inside {a0 b0 a1 b1} {
  return [expr {$a0 < $::x1 && $::x0 < $a1 && $b0 < $::y1 && $::y0 < $b1}]
}

proc box_inside {box} {
  return [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set found {}
foreach inst [$block getInsts] {
  if {[box_inside [$inst getBBox]]} {
    lappend found [$inst getName]
  }
}
set box_text [format "box x %.3f to %.3f, y %.3f to %.3f um" \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
own_result $check/rbm_top-$variant/cells [expr {[llength $found] == 0}] \
  [expr {[llength $found] ? "[llength $found] instances inside, first [lindex $found 0]" : "no instance inside, $box_text"}]

# ----------------------------------------------------------------------------
# Shapes on M1 to M4: signal wires, supply wires and pins
# ----------------------------------------------------------------------------
# Signal wires are decoded path by path. A segment is taken at its layer's
# width, and a via counts on both of its metal layers at its point.
proc wire_hits {wire} {
  set hits {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      if {[llength $point] == 0} {
        set point $next
      }
      lassign $point xa ya
      lassign $next xb yb
      if {[inside [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
                  [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]} {
        lappend hits [$layer getName]
      }
      set point $next
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $point]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point xa ya
      if {[inside $xa $ya [expr {$xa + 1}] [expr {$ya + 1}]]} {
        lappend hits [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      }
    }
  }
  return $hits
}

set shapes [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_hits $wire] {
      if {$layer in $layers} {
        dict lappend shapes $layer "[$net getName] wire"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![box_inside $box]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach layer $names {
        if {$layer in $layers} {
          dict lappend shapes $layer "[$net getName] supply"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $layers && [box_inside $box]} {
        dict lappend shapes $layer "[$bterm getName] pin"
      }
    }
  }
}

foreach layer $layers {
  set hits [expr {[dict exists $shapes $layer] ? [lsort -unique [dict get $shapes $layer]] : {}}]
  own_result $check/rbm_top-$variant/$layer [expr {[llength $hits] == 0}] \
    [expr {[llength $hits] ? "[llength $hits] shapes inside: [join [lrange $hits 0 3] {, }]" : "no shape inside"}]
}

# ----------------------------------------------------------------------------
# Abstracts: the chip places the monitor from these, so neither may obstruct
# the box on M1 to M4 or on the cells' implant layers
# ----------------------------------------------------------------------------
# Every geometry line of the macro is read. A shape that is not a plain
# rectangle, or an abstract with no shape at all, stops the item.
set implants {LVTN LVTP RVTN RVTP SLVTN SLVTP}

proc lef_shapes {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set shapes {}
  set in_macro 0
  set layer ""
  set size {}
  set count 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} [lindex [split $line #] 0]]
    set key [lindex $words 0]
    switch -- $key {
      MACRO   { set in_macro [expr {[lindex $words 1] eq "rbm_top"}] }
      SIZE    { if {$in_macro} { set size [list [lindex $words 1] [lindex $words 3]] } }
      LAYER   { set layer [lindex $words 1] }
      RECT {
        if {!$in_macro} continue
        if {[lindex $words 1] eq "MASK"} {
          set words [lreplace $words 1 2]
        }
        if {[llength $words] != 5} {
          return -code error "cannot read '$line'"
        }
        lappend shapes [list $layer {*}[lrange $words 1 4]]
      }
      POLYGON - VIA - PATH {
        if {$in_macro} {
          return -code error "cannot read '$line' (only rectangles are read)"
        }
      }
    }
  }
  if {[llength $size] != 2 || [llength $shapes] == 0} {
    return -code error "no macro rbm_top with a size and shapes"
  }
  return [list $size $shapes]
}

dict for {tag path} $abstracts {
  if {[catch {lef_shapes $path} read]} {
    own_result $check/rbm_top-$variant/$tag/read 0 "$path: $read"
    continue
  }
  lassign $read size lef_shapes
  lassign $box_um bx0 by0 bx1 by1
  lassign $size width height
  if {!($bx0 > 0 && $by0 > 0 && $bx1 < $width && $by1 < $height)} {
    own_result $check/rbm_top-$variant/$tag/read 0 "$path: box outside the macro ($width x $height um)"
    continue
  }
  set hits [dict create]
  foreach shape $lef_shapes {
    lassign $shape layer a0 b0 a1 b1
    set group [expr {$layer in $implants ? "cells" : $layer}]
    if {$group ni [concat cells $layers]} continue
    if {$a0 < $bx1 && $bx0 < $a1 && $b0 < $by1 && $by0 < $b1} {
      dict lappend hits $group "$layer $a0 $b0 $a1 $b1"
    }
  }
  foreach group [concat cells $layers] {
    set found [expr {[dict exists $hits $group] ? [dict get $hits $group] : {}}]
    own_result $check/rbm_top-$variant/$tag/$group [expr {[llength $found] == 0}] \
      [expr {[llength $found] ? "[llength $found] shapes over the box, first [lindex $found 0]" : "box open, [llength $lef_shapes] shapes read"}]
  }
}

own_finish $check
