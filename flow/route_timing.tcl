source [file dirname [info script]]/corners.tcl
load_stage route
add_test_modes

read_routed_parasitics $build/route_rc.spef
report_clocks route
report_slack route
report_checks -scene slow -path_delay max -group_path_count 1 -fields {cap slew fanout} -digits 3
report_checks -scene fast -path_delay min -group_path_count 1 -fields {cap slew fanout} -digits 3
