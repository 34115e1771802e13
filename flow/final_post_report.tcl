# TIMING BY CORNER
# The stage reads the extracted parasitics for one corner only, so each corner reads them again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "FINAL %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# LAYOUT PICTURE
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -width 2400 $::env(REPORTS_DIR)/layout.png
" false
