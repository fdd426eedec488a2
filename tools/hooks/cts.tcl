# The tree builder spends skew on timing unless a limit bounds it, and the port registers then
# drift apart from the mean arrival that the port budgets count from.
lappend clock_tree_options -max_skew $clock_max_skew
