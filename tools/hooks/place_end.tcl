# where the late paths lose their time, by register
report_failing_paths -slack_max 0 -max_count 200 -format tsv -file $::env(STAGE_DIR)/reports/failing_paths.tsv
