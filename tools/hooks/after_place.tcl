# congestion of the placed design, from a trial route of a copy
set routable [check_routability -allow_congestion -report_file $::build/place_congestion.rpt]
set metrics [open $::build/place_metrics.txt a]
puts $metrics "routable $routable"
close $metrics
report_failing_paths -format tsv -max_count 50 -file $::build/place_failing.tsv
