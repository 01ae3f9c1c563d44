# ==============================================================================
# clock_picture.tcl
# PNG picture of the routed clock nets
# ==============================================================================

read_db $::env(PICTURE_DB)

# Clock wiring over the cells and macros, without signal nets or the grid
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls Nets/Clock visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution 0.2 $::env(PICTURE_PNG)
" false
