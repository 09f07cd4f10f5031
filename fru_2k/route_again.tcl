# DETAILED ROUTE, AGAIN
# One detailed_route call can stop with violations left where the egress queue macros' pins meet
# the column's east-west wires on M6 and their vias (layout K12: 21 left after the first call, 0
# after a second from the routed wires). While violations remain, detailed_route runs again from
# the routed wires, at most three times more; what is still left then stays in the route's report
# and stops the flow's report step, as before.
set calls 0
while {[drt::detailed_route_num_drvs] > 0 && $calls < 3} {
  incr calls
  puts "route again: [drt::detailed_route_num_drvs] violations left, call $calls"
  detailed_route {*}$::all_args
}
puts "route again: [drt::detailed_route_num_drvs] violations left after [expr {$calls + 1}] calls"
