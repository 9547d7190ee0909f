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
