# TIMING AT GLOBAL ROUTE
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "GLOBAL ROUTE %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# CONGESTION PICTURE
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 2400 $::env(REPORTS_DIR)/congestion.png
" false
