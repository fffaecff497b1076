# Failing setup paths by register, each split into logic, wire and skew.
report_failing_paths -format tsv -max_count 200 -scene func_slow -file $::env(REPORTS_DIR)/failing_paths.tsv
