# Worst late path of each register after placement, split into logic, buffers and wire

report_failing_paths -format tsv -max_count 200 -file $build_dir/placed_failing_paths.tsv
