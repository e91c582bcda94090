# Clock tree targets that no tree of this design can meet

# A 1 ns insertion and a 50 ps skew lie far below what a tree of some
# 12,000 sinks behind its controller reaches.
set insertion_target 1.0
set skew_target 0.05
