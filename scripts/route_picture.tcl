# ==============================================================================
# route_picture.tcl
# PNG picture of a routed database
# ==============================================================================

read_db $::env(PICTURE_DB)

# Cells, signal and clock wiring and the macros, without the power grid
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution 0.2 $::env(PICTURE_PNG)
" false
