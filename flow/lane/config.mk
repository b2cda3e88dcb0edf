# pme_lane: ORFS configuration, paths from the repository root

export PLATFORM = asap7
export DESIGN_NAME = pme_lane
export DESIGN_NICKNAME = pme_lane

# Sources
# The clock gate's RTL body is a simulation model, so synthesis reads the
# cell-mapped module from flow/common in its place.
export VERILOG_FILES = $(sort $(wildcard rtl/pme_lane*.v)) \
                       rtl/pme_node_bank.v \
                       rtl/pme_segment_ram.v \
                       rtl/pme_flow_ram.v \
                       rtl/pme_sync.v \
                       flow/common/pme_clock_gate.v
# ORFS drops SDC_FILE after synthesis, so the hooks read LANE_SDC.
export SDC_FILE = flow/lane/pme_lane.func.sdc
export LANE_SDC = flow/lane/pme_lane.func.sdc

# Macros
export LANE_MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at the slow one, the back end times slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT first gives the flops and clock buffers; SLVT is left to the critical
# paths. The stock full-adder map and ABC's area script are too slow for 1 GHz.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan: outline from the synthesised cell area, macros and pins by script
export LANE_UTILIZATION = 0.52
export LANE_ASPECT = 1.1
export LANE_CORE_MARGIN = 1.08
export LANE_BANK_GAP = 4.0
export LANE_PIPELINE_WIDTH = 30.0
export LANE_MACRO_HALO = 2.0
export PRE_FLOORPLAN_TCL = flow/lane/outline.tcl
export POST_FLOORPLAN_TCL = flow/lane/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/lane/macros.tcl
export POST_MACRO_PLACE_TCL = flow/lane/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/lane/pdn.tcl
export LANE_MACRO_STRAP_WIDTH ?= 0.216
export LANE_MACRO_STRAP_SPACING ?= 0.552
export LANE_MACRO_STRAP_PITCH ?= 1.536
export POST_PDN_TCL = flow/lane/check_grid.tcl

# Scan: the synchroniser stages stay plain flops
export SCAN_CHAINS = 2
export SCAN_EXCLUDE = *u_sync*stage1* *u_sync*stage2*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The halos and the pin gaps hold no rows, so the placer's lowest uniform
# density is near 0.69; the target sits a little above it.
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = flow/lane/post_global_place.tcl
# Repair aims under the limits: the match-flag lookup's and the class
# table's select nets (up to 116 loads) read 22% more slew at sign-off than
# at global route, and at FF 10% more than at SS. A margin of 35 that would
# cover both put 65 buffers on 36 nets at global route, chained on the
# broadcast bus's valid, and hold repair then took setup to -90 ps there, so
# the margin stays at 25 and the lane's ECO stage repairs slew on sign-off's
# extraction (LANE_ECO_SLEW_MARGIN).
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
export POST_DETAIL_PLACE_TCL = flow/lane/post_detail_place.tcl

# Routing layers: the top owns M7 and above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = flow/lane/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/lane/post_global_route.tcl

# Clock tree
# Timing repair after the tree runs in the hook, once the SDC has been read
# again against the built tree.
# SLVT clock buffers: the lane's insertion is a non-common clock path to every
# top register at its ports, so it is kept short (226 against 259 ps at SS
# with LVT, on the same placement).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/lane/pre_cts.tcl
export POST_CTS_TCL = flow/lane/post_cts.tcl
export LANE_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
# SRAM clock ahead of the register mean at the slow corner, in ps
export LANE_SRAM_CLOCK_ADVANCE = 60
# Registers on branch nets of the tree moved to leaf nets (post_cts.tcl): off,
# see there
export LANE_CLOCK_BRANCH_MOVES ?= 0
# Clock gates moved to earlier tree nets (post_cts.tcl): off, see there
export LANE_CLOCK_GATE_BALANCE ?= 0
# Flat timing at the top reads block hold a few ps worse than here.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ECO on the routed database. The session reads sign-off's own SPEF, and its
# slack has matched sign-off's to 0.01 ps, so the hold margin is 0. Setup is
# mended by sizing and buffers, then by threshold-voltage swaps. Slew is
# repaired on sign-off's extraction: repair_design judges the slow corner
# and estimates the wires of the nets that it buffers (EST-0027), which read
# 22% more at sign-off, and FF reads 10% over SS, so its margin is 30. At 10
# the lane of run signoff-all-6 kept 14 pins over at TT and 38 at FF.
export LANE_ECO_HOLD_MARGIN = 0
# Paths from the scan inputs: flat timing read the lanes' first scan flops
# 12.5 ps worse than the lane alone at 8 ps (run signoff-all-7, -4.5 ps in
# shift mode at FF), since the top drives scan_in straight from its port
# through one buffer, earlier than the lane's input budget (eco.tcl)
export LANE_ECO_SCAN_HOLD_MARGIN = 20
# Cells moved under a VDD strap of the core grid, if further than the
# distance (um) from one: the SRAM clock buffers of the upper segment-buffer
# SRAMs, at the lane's worst static drop (eco.tcl)
export LANE_ECO_STRAP_CELLS = sram_clock_buffer_5 sram_clock_buffer_6
export LANE_ECO_STRAP_WIDTH = 0.12
export LANE_ECO_STRAP_DISTANCE = 1.5
export LANE_ECO_SETUP_MARGIN = 5
export LANE_ECO_REPAIR_DESIGN ?= 1
export LANE_ECO_SLEW_MARGIN = 30
# Setup repair by sizing and buffers ahead of the threshold-voltage swaps
export LANE_ECO_REPAIR_TIMING ?= 1
export LANE_ECO_DELAY_CELL = BUFx2_ASAP7_75t_L
