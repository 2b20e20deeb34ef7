# ============================================================================
# views.tcl : abstract, timing models and constraints of a level
# ============================================================================

# One view a session: with several corners loaded, every timing model would
# take the slow corner's clock to output. The SDC is read without input
# drivers, because write_timing_model counts a driver into every arc.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/abstract.tcl

set view  $::env(RBM_VIEW)
set stage $::env(RBM_STAGE)
set views_dir $build/views
file mkdir $views_dir
set ::env(RBM_VIEWS) 1

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  if {$level eq "rbm_top"} {
    # The chip places its monitor in the keep-out box (abstract.tcl)
    set cut [abstract_open_box $views_dir/$level.lef [keepout_box]]
    if {$cut == 0} {
      error "views: no obstruction of the abstract covered the keep-out box"
    }
    puts "keep-out box [keepout_box] taken out of $cut obstructions"
  }
  puts "saved $views_dir/$level.lef"
} elseif {$view in {func shift}} {
  # Constraints of one mode with every value resolved, for a reader
  # without the project's scripts
  unset ::env(RBM_VIEWS)
  open_stage $stage slow
  read_constraints_built $view
  write_sdc -no_timestamp $views_dir/${level}_$view.sdc
  puts "saved $views_dir/${level}_$view.sdc"
} elseif {$stage eq "6_final"} {
  # The routed level with its built tree and its own extraction. The SPEF is
  # read after the SDC. With it read before, a later change of a port's load
  # did not reach the delay calculation, so the SDC's 10 fF output load,
  # which write_timing_model sets aside, stayed in every clock-to-output
  # arc: on bank 8's routed database at the slow corner, above_wm's path
  # read 10.27 fF at the port with the load set to zero, and 376.9 ps against
  # 349.7 ps with the SPEF read after the SDC (or read again after it). The
  # views of bank 7 and top 7 carried that error, 18 to 43 ps on the bank's
  # slow clock-to-output arcs. The port budgets' reference register, which
  # the order moves, does not enter the model: write_timing_model sets the
  # port delays aside.
  open_stage $stage $view
  read_constraints_built func
  read_spef $build/6_final_$view.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
} elseif {$stage eq "4_cts"} {
  # An early view for trial top runs: the built tree with placement
  # parasitics, so that the clock tree path is the bank's own
  open_stage $stage $view
  read_constraints_built func
  estimate_parasitics -placement
  read_constraints_built func
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
} else {
  open_stage $stage $view
  read_constraints func
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
}
