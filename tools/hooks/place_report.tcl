# Failing paths by register, with the share of logic, wire and skew
report_failing_paths -max_count 50 -file $::build_dir/place.failing.rpt
