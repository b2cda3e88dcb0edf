# pme_lane back end: ORFS run from the repository root, work area build/lane

LANE_WORK = build/lane
LANE_CONFIG = flow/lane/config.mk
LANE_RESULTS = $(LANE_WORK)/results/asap7/pme_lane/base
LANE_THREADS ?= 8
LANE_CPUS ?= 0-7

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets
# DONT_USE_CELLS with '=', so the list is given on the command line.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_ORFS = taskset -c $(LANE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)' $(LANE_ORFS_ARGS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views lane-check lane-early \
	lane-pre-rc lane-eco lane-image lane-routed-image lane-clean-floorplan lane-clean-place lane-clean-cts

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place
	cp $(LANE_RESULTS)/3_place.odb $(LANE_WORK)/pme_lane_placed.odb

lane-check: lane-place
	taskset -c $(LANE_CPUS) openroad -exit -no_splash -threads $(LANE_THREADS) flow/check_floorplan.tcl

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ORFS) grt

lane-route: lane-grt
	$(LANE_ORFS) route

# Through fill, the final report and the GDS, then the views for the top
lane-final: lane-route
	$(LANE_ORFS) finish
	flow/lane/write_views.sh

# Hand-off views from the routed database; the ECO stage writes its own
# views when it succeeds
lane-views:
	flow/lane/write_views.sh

# ECO stage on the routed database, as the ORFS variant eco: slew and setup
# repair, delay cells, a new detailed route from the old guides and fill in
# eco.tcl, then the final report and the GDS. When the routed result still
# misses timing, a second pass on it swaps threshold voltages only: the
# first pass's buffers for setup left evt_ready's paths into the match FIFO
# 5.7 ps short once routed, on the new grid. A third pass, if that misses
# too, puts delay cells on hold endpoints under LANE_ECO_PASS3_HOLD_MARGIN:
# a pass reads its input's parasitics from an extraction in a session of
# its own and judges its routed result by one in its own session, and in
# run signoff-all-8 the two read the write-data hold of the segment
# buffer's lower SRAM at FF +3.60 and -1.21 ps, so that the second pass saw
# nothing to mend. Last, nets whose ECO route ended in a degenerate stub
# lose that stub (eco_stubs.tcl).
LANE_ECO_PASS3_HOLD_MARGIN ?= 5
LANE_ECO_VARIANT ?= eco
LANE_ECO = $(LANE_WORK)/results/asap7/pme_lane/$(LANE_ECO_VARIANT)
LANE_ECO_ORFS = $(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT)
# sign-off's parasitics of the routed lane (make lane-pre-rc)
LANE_ECO_SIGNOFF ?= $(LANE_WORK)/signoff-pre

$(LANE_RESULTS)/6_final.odb:
	$(MAKE) lane-final

lane-eco: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(LANE_ECO)
	rm -f $(LANE_ECO)/6_*
	cp $(LANE_RESULTS)/6_1_fill.sdc $(LANE_ECO)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO)/6_final.sdc
	cp $(LANE_RESULTS)/pme_lane.pins $(LANE_ECO)/pme_lane.pins
	$(LANE_ECO_ORFS) LANE_ECO_ODB=$(LANE_RESULTS)/6_final.odb LANE_ECO_SIGNOFF=$(LANE_ECO_SIGNOFF) \
		RUN_SCRIPT=flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run || \
	{ test -s $(LANE_ECO)/6_0_eco.odb && mv $(LANE_ECO)/6_0_eco.odb $(LANE_ECO)/6_0_eco_pass1.odb && \
	  $(LANE_ECO_ORFS) LANE_ECO_ODB=$(LANE_ECO)/6_0_eco_pass1.odb LANE_ECO_SIGNOFF=$(LANE_ECO_SIGNOFF) \
		LANE_ECO_REPAIR_DESIGN=0 LANE_ECO_REPAIR_TIMING=0 \
		RUN_SCRIPT=flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_pass2 run || \
	{ test -s $(LANE_ECO)/6_0_eco.odb && mv $(LANE_ECO)/6_0_eco.odb $(LANE_ECO)/6_0_eco_pass2.odb && \
	  $(LANE_ECO_ORFS) LANE_ECO_ODB=$(LANE_ECO)/6_0_eco_pass2.odb LANE_ECO_SIGNOFF=$(LANE_ECO_SIGNOFF) \
		LANE_ECO_REPAIR_DESIGN=0 LANE_ECO_REPAIR_TIMING=0 LANE_ECO_HOLD_MARGIN=$(LANE_ECO_PASS3_HOLD_MARGIN) \
		RUN_SCRIPT=flow/lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_pass3 run; }; }
	test -s $(LANE_ECO)/6_1_fill.odb
	$(LANE_ECO_ORFS) RUN_SCRIPT=flow/lane/eco_stubs.tcl RUN_LOG_NAME_STEM=6_0_eco_stubs run
	$(LANE_ECO_ORFS) do-6_report do-gds
	flow/lane/write_views.sh $(LANE_ECO)

# Sign-off's extraction of the routed lane, for its ECO stage
lane-pre-rc:
	signoff run signoff/pme_lane.toml -D stage=base -j 4 --only parasitics --out $(LANE_ECO_SIGNOFF)

lane-early: lane-place
	signoff run signoff/pme_lane.toml --early $(LANE_WORK)/pme_lane_placed.odb --out $(LANE_WORK)/signoff-early

lane-image: lane-place
	$(PYTHON_EXE) flow/lane/save_image.py $(LANE_RESULTS)/pme_lane_placed.def runs/lane_placed.png

lane-routed-image:
	$(PYTHON_EXE) flow/lane/save_image.py $(LANE_ECO)/6_final.def runs/lane_routed.png routed

lane-clean-floorplan:
	$(LANE_ORFS) clean_floorplan clean_place

lane-clean-place:
	$(LANE_ORFS) clean_place

lane-clean-cts:
	$(LANE_ORFS) clean_cts clean_route clean_finish
