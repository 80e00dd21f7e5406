# CLOCK TREE
# laypnr's tree builder spends skew on setup unless its own -max_skew bounds
# it. A bound of 40 ps keeps the tree well inside the specification's 80 ps
# over every sink, SRAM clock pins included, with room for routing.
# CTS_ARGS replaces the flow's own tree arguments, so the buffer list is
# given here as well.
# The tree is built of SLVT BUFx8 and BUFx12, which the builder sizes by
# load: on the first layout of the gated RTL the LVT BUFx12 tree reached
# 352 ps at the tree stage, the SLVT one 287 ps with 23 ps of skew, and
# 298 of its 440 buffers were BUFx8 at the leaves.
# Leaf clusters are at most 50 um across. In the outline of release 2.0 the
# registers of one scatter bank gate spread over 160 um, and with clusters
# sized by the builder their leaves arrived 60 ps late (355.1 ps insertion,
# 70.5 ps skew, 457 buffers at the tree stage). Caps of 40, 50 and 60 um gave
# 308.6/45.8 ps with 564 buffers, 286.2/36.7 ps with 486 and 293.1/42.8 ps
# with 502. 50 um has the least skew and the fewest buffers that meet it, and
# its tree took 0.6 mW less than 40 um's at full activity.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -max_skew 40 \
                  -sink_clustering_max_diameter 50
