# Hold repair of the top's route, ECO and threshold stages, with a margin of its own
# on the partitions' sample pins
# The samples run from the south pins through one input buffer into the partitions,
# and their window at the top, setup at SS plus hold at FF, was 1 to 30 ps wide
# across the copies in the t21 trial: the derates act on the reference register's
# clock path and the partition pin's, which share only the trunk's root. A hold buffer
# that pads a sample costs about 1.6 times its FF delay in setup at SS, so the
# samples are repaired to ECO_SAMPLE_HOLD_MARGIN and every other path to the stage's
# margin. Sign-off's 8 ps and the views' extra ECO_PARTITION_HOLD stay on the samples,
# and flat timing read hold into the partitions up to 4 ps below the views.
proc repair_hold {margin} {
  set samples [get_pins u_chan*/smp_*]
  set_false_path -hold -to $samples
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $samples
  repair_timing -hold -hold_margin $::env(ECO_SAMPLE_HOLD_MARGIN)
}
