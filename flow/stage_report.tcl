# Timing, clock and area figures at the end of a back-end stage (scan controls free, as the flow times them)

puts "\n==== setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

puts "\n==== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner fast -digits 1

puts "\n==== clock tree"
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

puts "\n==== electrical"
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"

puts "\n==== area"
report_design_area
