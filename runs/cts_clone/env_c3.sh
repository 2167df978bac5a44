# Trial c3: c1 (tree as t11, gates on the builder's macro tree) with
# - gates of any flop count cut too when their flops span more than 45 um
#   (CLONE_SPREAD; c1's worst sink was behind _185094_, 28 flops over 186 um);
# - the builder's macro tree (the clock gates) clustered in groups of up to
#   12 gates within 40 um (c1: groups of 4 within 168 um, 43 clusters, two H
#   levels, branch stages of 77 to 87 ps to the gates).
source /var/cache/okabena/cts_clone/env_c1.sh
export CLONE_SPREAD=1
export TRIAL_CTS_ARGS='-buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -sink_clustering_size 30 -macro_clustering_size 12 -macro_clustering_max_diameter 40'
