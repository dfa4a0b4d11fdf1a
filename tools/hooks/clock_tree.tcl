# Clock tree options of laypnr

# Bound the skew, or the tree builder spends it on data paths
set clock_tree_options [list -max_skew $clock_max_skew]
