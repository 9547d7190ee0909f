# Stage reports

# Write timing, area and the worst paths of a placed stage
proc report_placed_timing {folder stage} {
  set file $folder/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_failing_paths -format tsv -max_count 50 -file $folder/${stage}_failing.tsv
  report_tns -digits 1
  report_wns -digits 1
  report_design_area
  report_cell_usage > $folder/${stage}_cells.rpt
}

# Route globally to read the congestion of a placement
# The routes are thrown away, because this stage keeps only the placement.
proc report_routing_estimate {folder bottom top} {
  set_routing_layers -signal $bottom-$top
  global_route -allow_congestion -verbose -congestion_report_file $folder/congestion.rpt
}

# Write the skew of every clock at each corner
proc report_clock_trees {folder stage} {
  set file $folder/${stage}_clocks.rpt
  report_clock_skew -digits 1 > $file
  report_clock_skew -hold -digits 1 >> $file
  foreach corner [sta::corners] {
    report_clock_skew -corner [$corner name] -digits 1 >> $file
  }
  report_clock_min_period >> $file
}

# Print setup and hold slack of each corner, in ps
proc report_corner_slack {} {
  foreach corner [sta::corners] {
    puts [format "  %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" [$corner name] \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}
