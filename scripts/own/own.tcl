# ============================================================================
# own.tcl : inputs, libraries and result lines of the own checks
# ============================================================================

# Every check runs from the repository root. OWN_VARIANT picks the outline,
# and each input path can be replaced through its own variable.
set own_root     [file normalize [file dirname [info script]]/../..]
set own_platform /opt/orfs/flow/platforms/asap7
set own_failures 0
cd $own_root

proc own_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set own_variant [own_env OWN_VARIANT base]

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------
# One line per item: PASS or FAIL, the key under which a miss is listed,
# and the figure. The last line is CHECK PASS or CHECK FAIL.
proc own_result {key ok detail} {
  if {$ok} {
    puts [format "PASS  %-44s %s" $key $detail]
  } else {
    puts [format "FAIL  %-44s %s" $key $detail]
    incr ::own_failures
  }
}

proc own_stop {check detail} {
  puts "FAIL  $check: cannot run, $detail"
  puts "[string toupper $check] FAIL"
  exit 1
}

proc own_finish {check} {
  set name [string toupper $check]
  if {$::own_failures} {
    puts "$name FAIL: $::own_failures item(s)"
    exit 1
  }
  puts "$name PASS"
  exit 0
}

# Input file from its variable, else the default; a missing file stops the check
proc own_input {check name default} {
  set path [own_env $name $default]
  if {![file exists $path]} {
    own_stop $check "no file $path (set $name)"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Specification targets
# ----------------------------------------------------------------------------
# Value of one row of the targets table in the specification (section 2.4)
proc own_spec_target {check row} {
  set handle [open doc/spec.rst]
  set lines [split [read $handle] "\n"]
  close $handle
  set index [lsearch -exact $lines "   * - $row"]
  if {$index < 0 || ![regexp {^     - (.+)$} [lindex $lines [expr {$index + 1}]] -> value]} {
    own_stop $check "the specification's targets table has no row '$row'"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# ASAP7 NLDM views of the three Vt flavours: WC for slow, BC for fast. The
# SRAM has a typical view only.
proc own_libraries {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set directory $::own_platform/lib/NLDM
  if {[info commands suppress_message] ne ""} {
    source $::own_platform/liberty_suppressions.tcl
  }
  foreach vt {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty $directory/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty $directory/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Flat design in OpenSTA
# ----------------------------------------------------------------------------
# The top's netlist with the bank's netlist in each of u_bank0 to u_bank3,
# each with its parasitics, and the top's constraints of one mode. Clocks
# are propagated once the tree is built, else ideal.
proc own_flat_design {check mode corner clocks} {
  set variant $::own_variant
  if {$mode ni {func shift} || $corner ni {slow fast} || $clocks ni {propagated ideal}} {
    own_stop $check "unknown mode '$mode', corner '$corner' or clocks '$clocks'"
  }
  set top_netlist  [own_input $check OWN_TOP_NETLIST  build/rbm_top/$variant/6_final.v]
  set bank_netlist [own_input $check OWN_BANK_NETLIST build/rbm_bank/$variant/6_final.v]
  set top_spef     [own_input $check OWN_TOP_SPEF     build/rbm_top/$variant/6_final_$corner.spef]
  set bank_spef    [own_input $check OWN_BANK_SPEF    build/rbm_bank/$variant/6_final_$corner.spef]
  sta::set_thread_count [own_env OWN_THREADS 4]

  own_libraries $corner
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design rbm_top

  set banks {u_bank0 u_bank1 u_bank2 u_bank3}
  foreach bank $banks {
    if {[llength [get_cells -quiet $bank/*]] == 0} {
      own_stop $check "$bank is not linked to the bank netlist"
    }
  }
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }

  # Every loaded net must carry parasitics, or the figures mean nothing.
  # Drivers of unloaded nets (unused SRAM bits, unread inputs) have none.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    own_stop $check "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partially unannotated"} {
      lappend unannotated $name
      continue
    }
    # A driver pin with no net (a tree's dummy load) drives nothing. A name
    # that is neither a pin nor a net counts as a miss.
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    if {$net eq "NULL"} continue
    if {$net eq ""} {
      lappend unannotated $name
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend unannotated $name
    }
  }
  own_result $check/rbm_top-$variant/$mode-$corner/parasitics [expr {[llength $unannotated] == 0}] \
    [string trim "[llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 4]"]

  set ::RBM_MODE $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc flow/sdc/rbm_top.sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}
