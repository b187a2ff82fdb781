# laypnr: bound the tree's skew; it otherwise spends skew on timing
lappend cts_options -max_skew 50
