report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $results/place/reports/failing_paths.tsv
