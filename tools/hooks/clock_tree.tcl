# Clock tree with a skew limit

# Build the tree within the level's skew limit
# Without -max_skew, laypnr's tree builder trades skew for setup slack.
clock_tree_synthesis {*}$clock_tree_options -max_skew $clock_max_skew
