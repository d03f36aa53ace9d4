# every register that misses at placement, with its time split into logic, buffers and wire
# and the best wire its distance allows
report_failing_paths -format tsv -file $stem.failing.tsv
