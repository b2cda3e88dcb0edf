# pme_top: the strip of LANES hardened lanes with its bands and ends

export DESIGN_NAME     = pme_top
export DESIGN_NICKNAME = pme_top
export PLATFORM        = asap7

TOP_DIR    ?= flow/top
COMMON_DIR ?= flow/common
LANE_VIEWS ?= build/lane/views

# Synthesis: the top's own RTL, with the cell-mapped clock gate in place of its model
PME_TOP_RTL ?= $(sort $(wildcard rtl/pme_top*.v)) rtl/pme_sync.v rtl/pme_reset_sync.v \
               $(COMMON_DIR)/pme_clock_gate.v
export VERILOG_FILES  = $(PME_TOP_RTL)
export CORNER         = WC
export SDC_FILE       = $(TOP_DIR)/pme_top.func.sdc
# ORFS drops SDC_FILE after synthesis, so the hooks read TOP_SDC.
export TOP_SDC        = $(TOP_DIR)/pme_top.func.sdc
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
# State machines keep their RTL encoding. Recoded, the APB machine's two-bit state
# became three bits with no RTL partner, and the rtl check could not match them.
export SYNTH_ARGS     = -noabc -nofsm
export ABC_AREA       = 0

# The lane is a macro: its abstract and its timing views. A checkout that has placed
# only the lane has no views yet. Synthesis then reads the lane's RTL and keeps it as a
# black box, which serves the early sign-off run, and the floorplan stops at the
# missing abstract.
ifneq ($(wildcard $(LANE_VIEWS)/pme_lane_slow.lib),)
export ADDITIONAL_LEFS = $(LANE_VIEWS)/pme_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/pme_lane_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/pme_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/pme_lane_fast.lib
# Read only by the clock report, one corner at a time
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/pme_lane_typ.lib
else
PME_TOP_RTL += $(sort $(wildcard rtl/pme_lane*.v)) rtl/pme_node_bank.v rtl/pme_segment_ram.v \
               rtl/pme_flow_ram.v $(sort $(wildcard macros/*.v))
export SYNTH_BLACKBOXES = pme_lane
endif

# Floorplan: 1,100 x 152 um strip; the core leaves 1.08 um at each edge for the pins.
# The height takes the lane's 123.39 um outline with a 10 um south band and a 16.2 um
# north band, in whole rows.
export DIE_AREA             = 0 0 1100.088 151.74
export CORE_AREA            = 1.08 1.08 1099.008 150.66
export POST_FLOORPLAN_TCL   = $(TOP_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS       = $(TOP_DIR)/pins.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(TOP_DIR)/pdn.tcl

# Scan: the top's own two chains, clk then pclk, after the lanes' chains. The
# synchroniser stages stay plain flops.
export SCAN_CHAIN_CLOCKS = clk pclk
export SCAN_EXCLUDE      = *_sync.stage1* *_sync.stage2* *_reset*stage3* *_reset*stage4*
export SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_L

# Placement
export GPL_TIMING_DRIVEN      = 1
# The placer's congestion estimate counts the lanes' M1 to M6 obstructions as overflow
# (63% of its tiles, the lane area), so routability-driven inflation never settles.
# Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.55
# With the 112 um lanes the placer diverged (GPL-0307) in its last passes, as the
# small guide regions settled; a smaller largest step lets it converge.
export MAX_PLACE_STEP_COEF    = 1.03
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/post_global_place.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Clock tree: the tree builder balances the top's registers, and the hooks hang each
# lane on it by the insertion delay in the lane's timing view. Timing repair after
# the tree runs in the hook, once the SDC has been read again against the built tree.
# Wider register clusters and 120 um between buffers keep the strip's tree shallow:
# with the stock settings it was 13 buffers deep and 670 ps long.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
                  -distance_between_buffers 120
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export TOP_LANE_CLOCK_BUFFER  = BUFx12_ASAP7_75t_L
export TOP_CLOCK_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
# The tree's clock wire estimate, set in pre_cts.tcl
export TOP_CLOCK_LAYERS       = M5

# The variant trunk places both trees by script. For clk that is a root at the
# port, a split in the centre channel, a balanced trunk in each band with a tap
# over every lane, and register leaves three buffers below each tap. For pclk
# it is the same leaves below a root at its pin. The lanes hang on the north
# taps, and delay stages between taps and registers make up the lanes'
# insertion. The flow still calls the tree builder, which then finds no net
# left to build (CTS-0041, CTS-0083).
ifeq ($(FLOW_VARIANT),trunk)
export CTS_ARGS = -clk_nets pclk
export PRE_CTS_TCL                = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL               = $(TOP_DIR)/post_cts_trunk.tcl
export TOP_CLOCK_LAYERS           = M6 M7
export TOP_CLOCK_PITCH            = 65
export TOP_CLOCK_TRUNK_BUFFER     = BUFx12_ASAP7_75t_L
export TOP_CLOCK_BRANCH_BUFFERS   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_LEAF_BUFFERS     = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export TOP_CLOCK_LEAF_SIZE        = 20
export TOP_CLOCK_LEAF_DIAMETER    = 24
export TOP_CLOCK_RESERVE_LEAF_SIZE = 15
export TOP_CLOCK_RESERVE_REACH    = 30
export TOP_CLOCK_BRANCH_SIZE      = 8
export TOP_CLOCK_BRANCH_DIAMETER  = 80
export TOP_CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
# Trunk, head, branch and delay-stage nets route with this multiple of the
# layers' spacing on M4 to M7 (flow/top/clock_ndr.tcl), which keeps the track
# beside each wire free of signal wires
export TOP_CLOCK_NDR_SPACING      = 2
# Stages added (or taken away) ahead of each lane's clock pin and each head
# after the balance on estimates: kind, index west to east, stages. From the
# flat mean arrival of each region at SS on the routed, extracted top with the
# spacing rule (make top-clock-regions, runs/top-route-6.rst): the count that
# brings the region nearest 640 ps, the western lanes' mean, at 19.5 ps a
# stage.
export TOP_CLOCK_POINT_STAGES     = lane 4 1 lane 5 1 lane 6 1 lane 7 1 \
                                    north 0 -1 north 1 -2 north 2 -2 north 3 -2 north 6 -1 \
                                    south 0 -1 south 1 -2 south 2 -1 south 3 -1 south 4 -2 \
                                    south 5 -2 south 6 -3 south 7 -2
# Cells that the balance after placement may give heads, branches and leaves,
# and the slew it keeps at their loads at SS, about 1.45 times the slew at TT.
# At 75 ps a BUFx2 was left on 19 registers, which read 55.7 ps at TT at global
# route against the 60 ps limit, so 65 ps keeps about 10 ps for the route.
export TOP_CLOCK_SLEW_LIMIT       = 65
export TOP_CLOCK_BRANCH_SIZES     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                                    BUFx12_ASAP7_75t_L
export TOP_CLOCK_LEAF_SIZES       = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                                    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
endif

# Routing: signals on M1 to M7 only; M8 and M9 carry the grid
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
# The router holds only the clock nets that drive no register to this range, and
# not strictly. From M4 the trunk's spans ran on M4 and M2 in places, and two
# halves of one balanced net differed by 24 ps at global route. From M6, 97% of
# their wire is on M6 and M7.
ifeq ($(FLOW_VARIANT),trunk)
export MIN_CLK_ROUTING_LAYER = M6
endif
# The floorplan stores the router's layer settings; the global route stage sets
# them again, so that a change needs no new floorplan.
export FASTROUTE_TCL         = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/pre_global_route.tcl
export SKIP_REPORT_METRICS   = 1
# The router's violation report after every pass, not every fifth, so that
# where it struggles can be read while it runs
export DETAILED_ROUTE_ARGS   = -verbose 1 -drc_report_iter_step 1

# The lane's layout is merged into the GDS once the lane is routed; before that the
# merge stops on the empty lane. The lane's SRAMs have no layout of their own.
ifneq ($(wildcard $(LANE_VIEWS)/pme_lane.gds),)
export ADDITIONAL_GDS = $(LANE_VIEWS)/pme_lane.gds
endif
export GDS_ALLOW_EMPTY = fake.*

# The fill step rewrites the grid's V6 vias, which pdngen spaced under the deck's rule
export POST_DENSITY_FILL_TCL = $(TOP_DIR)/post_density_fill.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl
