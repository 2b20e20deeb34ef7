# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage 2_3_pdn

# ----------------------------------------------------------------------------
# Scan enable and a tie for the scan inputs
# ----------------------------------------------------------------------------
set scan_enable [[block] findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}
set scan_enable [$scan_enable getNet]

# Every SI is tied low until the chains are stitched after global placement
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie        [odb::dbInst_create [block] $tie_master scan_tie]
set tie_net    [odb::dbNet_create [block] scan_tie_lo]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQNx1..3 and SDFHx1..3 share CLK, D and QN, and with SE low SDFH
# captures D exactly as DFFHQN does (both store !D on QN). No scan flop has
# Q, so a DFFHQx4 or any other register would change the function here and
# stops the stage.
set swapped 0
set refused {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set name  [$inst getName]
    set scan  [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set nets  {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} {
  error "scan_swap: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFH"

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
read_constraints func
stage_report 2_4_scan [dict create scan_flops $swapped]
save_stage 2_4_scan
