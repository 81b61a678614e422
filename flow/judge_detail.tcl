# The detailed router's first iteration on the placed database, to judge a
# placement's routability where the global route's overflow says too little:
# flow/judge_route.tcl's global route (the route stage's layers, capacity
# and extra iterations), then one iteration of detailed routing. Writes
# build/flow/judge_detail_drc.rpt; the log's last "Number of violations"
# line is the figure.
source [file join [file dirname [info script]] judge_route.tcl]
detailed_route -droute_end_iter 0 -or_seed $route_seed \
  -output_drc $build_dir/judge_detail_drc.rpt -verbose 1
