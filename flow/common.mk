# FLOORPLAN SCRIPTS
export FOOTPRINT_TCL      = $(SCU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCU_FLOW)/scan_swap.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCU_CHAIN_CHANNEL = 12.0

export PDN_TCL           = $(SCU_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(SCU_FLOW)/floorplan_report.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The requantizer region is made ahead of the first placement, which then
# places the spare islands by their registers and stitches the chains. It
# holds the lanes, the row queue and the result registers.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  ?= $(SCU_FLOW)/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCU_FLOW)/scan_stitch.tcl
export SCU_REQUANT_REGION_MEMBERS    ?= ^(u_engine\.u_requant\.(g_bank|scale_active|shift_active|bias_|fifo_data|res_data|res_valid|res_last)|u_ctrl\.(layer_scale|pending_scale|shift|pending_shift))
export SCU_REQUANT_REGION_WIDENING   ?= 10.0
export SCU_REQUANT_REGION_DENSITY    ?= 0.6
export SCU_CORE_CHAINS = 8

# SPARE CELLS
# An island holds 19 cells of 2.20 um2 (151 sites): two scan flops, eight
# two-input AND, OR, NAND and NOR gates, an XOR2, AO22, AO21 and OA21, two
# inverters, two buffers and the tie cell that holds every input. The logic
# is LVT for the tight budget of the clamp that will use it.
#   requantizer region   5 islands   40 two-input gates for two 18-gate clamps
#   access_rdata         2 islands   by the register block's read multiplexer
#   ahb_rdata            2 islands   by the AHB read multiplexer, on hclk
#   grid                23 islands   over the rest of the rows
# 32 islands are 608 cells and 70.5 um2, 1.0% of the 62,900 cells and 0.8%
# of the 9,130 um2 of cell area at global routing, taps left out.
export SCU_SPARES_TCL ?= $(SCU_FLOW)/spares.tcl
export SCU_SPARE_MIX  = SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                        AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 \
                        AO22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
                        INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
export SCU_SPARE_TIE  = TIELOx1_ASAP7_75t_R
# The flow drops MACRO_PLACE_HALO after the floorplan, so the spare cells
# read the halo under a name of their own.
export SCU_SPARE_HALO = $(MACRO_PLACE_HALO)
export SCU_SPARE_REQUANT_ISLANDS = 5
export SCU_SPARE_REQUANT_GATES   = u_engine.u_gate_requant u_register_gate
export SCU_SPARE_LANE_REGISTERS  = ^u_engine\.u_requant\.g_bank\[(\d+)\]\.u_lane\.out_value
export SCU_SPARE_READ_ISLANDS    = 2
export SCU_SPARE_READ_REGISTERS  = access ^u_ctrl\.access_rdata ahb ^u_ahb\.ahb_rdata
export SCU_SPARE_GRID_ISLANDS    = 23
# Register-bank gates stand inside a unit's instance, beside that unit's
# gate on the root clock. A spare flop takes the unit gate's clock, never a
# bank gate's, so that a later change on the unit's clock finds spares in
# every region. Pairs of the bank gates' path and their unit gate.
export SCU_SPARE_BANK_GATES      = u_engine.g_slice u_engine.u_gate_slice u_engine.u_scatter u_engine.u_gate_scatter

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.64

export POST_RESIZE_TCL       = $(SCU_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(SCU_FLOW)/place_report.tcl

# CLOCK TREE
# The tree builder's arguments are the router's own and stand in tools/.
# SRAM clock pins stay sinks of the tree, which clocks them within 16 ps of
# the mean arrival. Their 50 ps of hold then takes few hold buffers (46 on
# 1,124 SRAM inputs), where SRAMs hung on the tree afterwards missed the
# skew limit and needed twice the hold buffers overall.
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# on the built tree, in place of the flow's own repair.
export PRE_CTS_TCL            = $(SCU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SCU_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repairs run with both corners in one session, which reads hold at FF
# about 5 ps better than a session with that corner alone, as sign-off
# times it. A margin of 16 ps leaves 10 ps there.
export HOLD_SLACK_MARGIN = 16

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(SCU_FLOW)/grt_report.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(SCU_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(SCU_FLOW)/final_report.tcl
