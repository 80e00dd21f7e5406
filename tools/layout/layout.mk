# CLOCK TREE
# laypnr's tree builder spends skew on setup unless its own -max_skew bounds
# it. A bound of 40 ps keeps the tree well inside the specification's 80 ps
# over every sink, SRAM clock pins included, with room for routing.
# CTS_ARGS replaces the flow's own tree arguments, so the buffer list is
# given here as well.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 40
