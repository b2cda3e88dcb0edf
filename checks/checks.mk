# Project checks beside sign-off: reset X, scan shift, Vt mix, flat timing,
# clock skew, utilization and the top's pin sides

CHECKS_LANE_RESULTS ?= build/lane/results/asap7/pme_lane/base
CHECKS_LANE_REPORTS ?= build/lane/reports/asap7/pme_lane/base
CHECKS_TOP_RESULTS  ?= build/top/results/asap7/pme_top/closed
# The lane's final database is its ECO stage's (make lane-eco)
CHECKS_LANE_FINAL   ?= build/lane/results/asap7/pme_lane/eco
CHECKS_CPUS         ?= 12-14

XRESET_LANE_NETLIST ?= $(CHECKS_LANE_RESULTS)/1_2_yosys.v
XRESET_TOP_NETLIST  ?= build/top/pme_top.synth.v
SCAN_LANE_NETLIST   ?= $(CHECKS_LANE_FINAL)/6_final.v
SCAN_TOP_NETLIST    ?= $(CHECKS_TOP_RESULTS)/6_final.v
VT_LANE_INPUT       ?= $(CHECKS_LANE_FINAL)/6_final.odb
VT_TOP_INPUT        ?= $(CHECKS_TOP_RESULTS)/6_final.odb
FLAT_LANE_OUT       ?= build/lane/signoff
FLAT_TOP_OUT        ?= build/top/signoff
UTIL_LANE_INPUT     ?= $(CHECKS_LANE_FINAL)/6_final.odb
UTIL_TOP_INPUT      ?= $(CHECKS_TOP_RESULTS)/6_final.odb
PINS_TOP_INPUT      ?= $(CHECKS_TOP_RESULTS)/6_final.odb
LANE_VIEW_LEF       ?= build/lane/views/pme_lane.lef

CHECKS_RUN = taskset -c $(CHECKS_CPUS)

.PHONY: checks check-xreset check-xreset-rtl check-scan check-vt check-flat-timing check-clock-skew \
	check-utilization check-top-pins check-cells check-port-paths check-model-gap check-model-gap-top

checks: check-xreset check-scan check-vt check-flat-timing check-clock-skew check-utilization check-top-pins check-cells \
	check-port-paths

check-xreset-rtl:
	$(CHECKS_RUN) checks/xreset.sh --lane
	$(CHECKS_RUN) checks/xreset.sh

# The top netlist runs with the lanes as RTL: with all eight lane netlists
# inside, Icarus needs several minutes to compile it.
check-xreset: check-xreset-rtl
	$(CHECKS_RUN) checks/xreset.sh --lane $(XRESET_LANE_NETLIST)
	$(CHECKS_RUN) checks/xreset.sh $(XRESET_TOP_NETLIST)

# The lane's chain lengths must equal those that the stitch reported
check-scan:
	test -s $(CHECKS_LANE_REPORTS)/scan_chains.txt
	$(CHECKS_RUN) checks/scan.sh --expect "$$(sed -n 's/^lengths //p' $(CHECKS_LANE_REPORTS)/scan_chains.txt)" \
		$(SCAN_LANE_NETLIST)
	$(CHECKS_RUN) checks/scan.sh $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

check-vt:
	VT_INPUT=$(VT_LANE_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/vt_mix.tcl
	VT_INPUT=$(VT_TOP_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/vt_mix.tcl

# Both levels from their sign-off runs' layout and parasitics
check-flat-timing:
	$(CHECKS_RUN) checks/flat_sta.sh timing --top-out $(FLAT_TOP_OUT) --lane-out $(FLAT_LANE_OUT)

# SS, TT and FF: the lanes' earliest and latest clock pins in the top (R18)
check-clock-skew:
	$(CHECKS_RUN) checks/flat_sta.sh skew --top-out $(FLAT_TOP_OUT) --lane-out $(FLAT_LANE_OUT) \
		--corners "slow typical fast"

# Measurements outside make checks: how much better a timing model reads
# than sta on the block itself (the models carry no derate)
check-model-gap:
	$(CHECKS_RUN) checks/model_gap.sh --lane-out $(FLAT_LANE_OUT)

# The same for the top's hand-off model (make handoff), against the top timed flat
# (the change order: MODEL_GAP_TOP_VIEWS=build/handoff/eco FLAT_TOP_OUT=build/top/signoff-eco
# MODEL_GAP_TOP_SDC="--sdc-dir eco --sdc-name pme_top_eco" MODEL_GAP_TOP_WORK=build/checks2/model_gap_eco)
MODEL_GAP_TOP_VIEWS ?= build/handoff/base
MODEL_GAP_TOP_SDC   ?= --sdc-dir flow/top --sdc-name pme_top
MODEL_GAP_TOP_WORK  ?= build/checks2/model_gap_top
check-model-gap-top:
	FLAT_THREADS=3 $(CHECKS_RUN) checks/model_gap.sh --top-out $(FLAT_TOP_OUT) --lane-out $(FLAT_LANE_OUT) \
		--model-dir $(MODEL_GAP_TOP_VIEWS) $(MODEL_GAP_TOP_SDC) --work $(MODEL_GAP_TOP_WORK)

# Sign-off's own func slack on the lane ports, the top's ports and between the bands (R18, R19)
check-port-paths:
	checks/port_paths.py --out $(FLAT_TOP_OUT) --lef $(LANE_VIEW_LEF)

check-utilization:
	UTIL_ODB=$(UTIL_LANE_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/utilization.tcl
	UTIL_ODB=$(UTIL_TOP_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/utilization.tcl

check-top-pins:
	PINS_ODB=$(PINS_TOP_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/top_pins.tcl

check-cells:
	CELLS_ODB=$(UTIL_LANE_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/cell_kinds.tcl
	CELLS_ODB=$(UTIL_TOP_INPUT) $(CHECKS_RUN) openroad -exit -no_splash -threads 1 checks/cell_kinds.tcl
