# Even out the clock tree after setup repair and legalization have moved its
# sinks, before hold is repaired against it

repair_clock_tree -max_skew $::cts_max_skew -rounds 2 -judge_by skew
