# Worst paths and per-corner slack of a timed session; $timing_stage names the reports

set reports $build_dir/reports
file mkdir $reports
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full > $reports/${timing_stage}_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full > $reports/${timing_stage}_hold.txt

set summary [open $reports/${timing_stage}_summary.txt w]
puts $summary "corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-6s  %14.1f  %14.1f  %13.1f  %13.1f" $corner \
    [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $summary
utl::redirectFileBegin $reports/${timing_stage}_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
puts [exec cat $reports/${timing_stage}_summary.txt $reports/${timing_stage}_area.txt]
