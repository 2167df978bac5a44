# Trial c1: t11's settings (env_t11.sh: t10 plus the channel; t10: t7 plus the
# NE strip on BUFx24 chains; t7: gates of 100 flops or more as ICGx2 SLVT,
# export chains fixed) plus the large gates cloned per region.
export TRIAL_EXPORT_FIXED=1 TRIAL_ICG_MASTER=ICGx2_ASAP7_75t_SL TRIAL_ICG_FLOPS=100
export TRIAL_NE=1 TRIAL_NE_CHAIN=BUF
export TRIAL_MID=1
export CLONE_FLOPS=100 CLONE_MAX=150 CLONE_DIAMETER=45 CLONE_MASTER=ICGx2_ASAP7_75t_SL
