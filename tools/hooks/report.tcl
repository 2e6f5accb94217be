# laypnr's account of each missed register or port: where its time goes, and the best wire it could have
report_failing_paths -format tsv -max_count 100 -file $reports/$stage.failing.tsv
