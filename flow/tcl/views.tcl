# ============================================================================
# views.tcl : abstract, timing models and constraints of a level
# ============================================================================

# One view a session: with several corners loaded, every timing model would
# take the slow corner's clock to output. The SDC is read without input
# drivers, because write_timing_model counts a driver into every arc.
source [file dirname [info script]]/common.tcl

set view  $::env(RBM_VIEW)
set stage $::env(RBM_STAGE)
set views_dir $build/views
file mkdir $views_dir
set ::env(RBM_VIEWS) 1

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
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
  # The routed bank with its built tree and its own extraction
  open_stage $stage $view
  read_spef $build/6_final_$view.spef
  read_constraints_built func
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
} elseif {$stage eq "4_cts"} {
  # An early view for trial top runs: the built tree with placement
  # parasitics, so that the clock tree path is the bank's own
  open_stage $stage $view
  read_constraints_built func
  estimate_parasitics -placement
  read_constraints_built func
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
} else {
  open_stage $stage $view
  read_constraints func
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib
  puts "saved $views_dir/${level}_$view.lib"
}
