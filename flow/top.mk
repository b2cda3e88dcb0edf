# Top level (pme_top) through ORFS; included from the project's Makefile

TOP_WORK    ?= build/top
TOP_VARIANT ?= base
TOP_CONFIG  ?= flow/top/config.mk
TOP_CORES   ?= 4
TOP_CPUS    ?= 8-11

# Yosys maps plain flops to DFFHQx4, which has no scan twin; the platform sets
# DONT_USE_CELLS itself, so it is given here on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = taskset -c $(TOP_CPUS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_ARGS)

TOP_RESULTS = $(TOP_WORK)/results/asap7/pme_top/$(TOP_VARIANT)

.PHONY: top-synth top-floorplan top-place top-congestion top-cts top-route top-final top-early top-clean

top-synth:
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/pme_top.synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-congestion: top-place
	$(TOP_ORFS) TOP_REPORT_DIR=$(TOP_WORK) run RUN_SCRIPT=$(CURDIR)/flow/top/band_congestion.tcl

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

top-early: top-synth
	signoff run signoff/pme_top.toml --early $(TOP_WORK)/pme_top.synth.v --out $(TOP_WORK)/signoff-early

top-clean:
	rm -rf $(TOP_WORK)/results/asap7/pme_top/$(TOP_VARIANT) $(TOP_WORK)/logs/asap7/pme_top/$(TOP_VARIANT) \
	       $(TOP_WORK)/reports/asap7/pme_top/$(TOP_VARIANT) $(TOP_WORK)/objects/asap7/pme_top/$(TOP_VARIANT)
