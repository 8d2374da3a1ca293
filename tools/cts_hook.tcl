# laypnr's tree builder spends skew on data paths unless -max_skew bounds it
set tree_options [list -max_skew $max_skew]
