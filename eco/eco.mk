# Top-level ECO revision (pme_top-eco); included from the project's Makefile
#
# The base RTL, scripts and SDC stay as they are, so that make still rebuilds the
# base. The RTL change is a patch applied to a copy under build/eco.

ECO_WORK       ?= build/eco
ECO_RTL        := $(ECO_WORK)/rtl
ECO_PATCH      := eco/pme_top_eco.patch
ECO_NETLIST    := $(ECO_WORK)/pme_top_eco.synth.v
ECO_CONFIG     ?= eco/config.mk
ECO_LANE_VIEWS ?= build/lane/views
ECO_BASE_ODB   ?= build/top/results/asap7/pme_top/closed/6_final.odb
ECO_RESULTS    ?= build/top/results/asap7/pme_top/eco

.PHONY: eco-rtl eco-synth eco-function eco-early eco-removed eco-pins eco-frozen

# patched RTL
eco-rtl: $(ECO_RTL)/pme_top.v

$(ECO_RTL)/pme_top.v: $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_RTL)
	patch -p1 -s -d $(ECO_WORK) < $(ECO_PATCH)

# The top's own synthesis in a work area of its own, so that the ORFS variant eco
# under build/top stays free for the routed ECO.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory top-synth TOP_CONFIG=$(ECO_CONFIG) TOP_WORK=$(ECO_WORK)/flow \
		TOP_VARIANT=eco LANE_VIEWS=$(ECO_LANE_VIEWS)
	cp $(ECO_WORK)/flow/pme_top.synth.v $(ECO_NETLIST)

eco-function: eco-rtl
	signoff run signoff/pme_top_eco.toml --only lock,design,bench -j 2 --out build/signoff/eco-function

eco-early: eco-synth
	signoff run signoff/pme_top_eco.toml --early $(ECO_NETLIST) -D lane_views=$(ECO_LANE_VIEWS) \
		-j 2 --out $(ECO_WORK)/signoff-early

# cells of the base database that the ECO removes, for its [frozen] exceptions
eco-removed:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_REMOVED=$(ECO_WORK)/removed_cells.txt $(CHECKS_RUN) \
		openroad -exit -no_splash -threads 1 eco/removed_cells.tcl

# event pins at the south centre, the rest as in the base
eco-pins:
	PINS_ODB=$(ECO_RESULTS)/6_final.odb PINS_REVISION=eco $(CHECKS_RUN) \
		openroad -exit -no_splash -threads 1 checks/top_pins.tcl

# [frozen] exceptions of signoff/pme_top_eco.toml from the base and the ECO's
# database: cells removed and clock-tree cells whose sinks changed
ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
eco-frozen:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) ECO_EXCEPT=$(ECO_WORK)/frozen_except.txt $(CHECKS_RUN) \
		openroad -exit -no_splash -threads 1 eco/frozen_except.tcl

# The project's checks on the change order: scan shift through every chain of
# the ECO's routed netlist, flat timing with the lanes on its sign-off run's
# layout and parasitics (build/top/signoff-eco), four-state reset of the
# patched RTL and of the ECO's netlist, and the event pins at the south centre
ECO_SIGNOFF_OUT ?= build/top/signoff-eco
.PHONY: eco-checks eco-check-scan eco-check-flat eco-check-xreset eco-check-port-paths
eco-checks: eco-check-scan eco-check-flat eco-check-xreset eco-pins eco-check-port-paths

eco-check-scan:
	$(CHECKS_RUN) checks/scan.sh $(ECO_RESULTS)/6_final.v $(SCAN_LANE_NETLIST)

eco-check-flat:
	$(CHECKS_RUN) checks/flat_sta.sh timing --top-out $(ECO_SIGNOFF_OUT) --lane-out $(FLAT_LANE_OUT) \
		--sdc-dir eco --sdc-name pme_top_eco --work build/checks2/eco-timing

eco-check-port-paths:
	checks/port_paths.py --out $(ECO_SIGNOFF_OUT) --lef $(LANE_VIEW_LEF)

eco-check-xreset: eco-rtl
	RTL_DIR=$(ECO_RTL) $(CHECKS_RUN) checks/xreset.sh
	RTL_DIR=$(ECO_RTL) $(CHECKS_RUN) checks/xreset.sh $(ECO_NETLIST)
