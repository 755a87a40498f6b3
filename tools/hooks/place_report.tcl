# Near-critical paths by register

report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $::env(REPORTS_DIR)/3_place_failing.tsv
