# Global-route layer adjustments of the top, for its global route stage and
# its ECO, and placement's congestion check. Metal5 whole, as in placement's
# congestion check, which passed with it: with 15% of Metal5 and half of
# Metal3 held back, the clock tree, its hold cells and the boundary diodes
# overflowed 68 Metal5 and 19 Metal3 edges above the partitions' north edge.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.0}
