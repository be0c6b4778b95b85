# Placement diagnosis

# Sort the failing paths into logic, wire and skew
report_failing_paths > $::build_dir/reports/place_failing_paths.rpt
