# ============================================================================
# image.tcl : layout picture of one stage's database
# ============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(RBM_STAGE)
read_db $build/$stage.odb
set ::image_path [file normalize $build/reports/$stage.png]

# Cells, macros, pins and blockages, without the supply grid that would
# hide them
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::image_path
}

# A session that starts in the GUI can't draw a database read later, so the
# picture is taken from a batch session
gui::show draw false
if {![file exists $image_path]} {
  error "image: no picture written"
}
puts "saved $image_path"
