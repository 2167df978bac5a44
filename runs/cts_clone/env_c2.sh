# Trial c2: c1 with the clock gates off the builder's macro tree and hung,
# after the tree, on the register trees (TRIAL_HANG_GATES of cts_trials t2:
# the net on the nearest leaf buffer's path whose arrival plus the gate's own
# delay comes nearest the mean at the ungated flops, two passes).
source /var/cache/okabena/cts_clone/env_c1.sh
export TRIAL_HANG_GATES=1
