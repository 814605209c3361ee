# Router options beyond OpenROAD's

# Bound the skew of each tree, because the tree builder otherwise spends skew on data paths
export PNR_CTS_OPTIONS := -max_skew 40
