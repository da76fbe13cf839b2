# Global-route layer adjustments of the partition
# Metal3 keeps 55% of its tracks, not 50%: at the west mouth of the channel
# between the banks, where 269 nets leave it, one edge stayed a track over
# after ten congestion iterations (R15, and the first attempt of R17), and
# the repairs' incremental routes stopped on it.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.0}
