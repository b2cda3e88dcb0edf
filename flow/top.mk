# Top level (pme_top) through ORFS; included from the project's Makefile

TOP_WORK    ?= build/top
TOP_VARIANT ?= trunk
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
TOP_LANE_VIEWS ?= build/lane/views

.PHONY: top-synth top-floorplan top-place top-timing top-congestion top-image top-cts top-route top-final top-finish top-early top-clean \
	top-routed-image top-seed top-clock top-clock-report top-clock-groups top-clock-wires top-clock-regions

# The netlist alone: without the lane's views the lane stays a black box, and the
# database that needs its abstract is made by the floorplan.
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/pme_top.synth.v

top-floorplan: top-synth
	@test -f $(TOP_LANE_VIEWS)/pme_lane.lef || { echo "top-floorplan: no lane abstract in $(TOP_LANE_VIEWS); run make lane-views" >&2; exit 1; }
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-timing: top-place
	$(TOP_ORFS) TOP_REPORT_DIR=$(TOP_WORK) run RUN_SCRIPT=$(CURDIR)/flow/top/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

top-congestion: top-place
	$(TOP_ORFS) TOP_REPORT_DIR=$(TOP_WORK) run RUN_SCRIPT=$(CURDIR)/flow/top/band_congestion.tcl RUN_LOG_NAME_STEM=3_band_congestion

top-image: top-place
	$(TOP_ORFS) TOP_DEF=$(TOP_WORK)/pme_top_placed.def run RUN_SCRIPT=$(CURDIR)/flow/top/write_def.tcl RUN_LOG_NAME_STEM=3_write_def
	$(PYTHON_EXE) flow/top/save_image.py $(TOP_WORK)/pme_top_placed.def $(TOP_LANE_VIEWS)/pme_lane.lef runs/top_placed.png

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Fill and the final report on the lane views that the top was built on
# (TOP_BUILD_VIEWS), then the GDS with the routed lane's (TOP_LANE_VIEWS), as
# runs/top-route-5.rst made the top of record. Synthesis, floorplan and
# placement list the lane's views as inputs, so run after the routed lane's
# views were written, make finish with those would rebuild the top from
# synthesis; and the clock-tree views have no lane GDS to merge.
TOP_BUILD_VIEWS ?= build/lane/views-cts
top-finish:
	@test -s $(TOP_RESULTS)/5_route.odb || { echo "top-finish: no routed top in $(TOP_RESULTS); run make top-route" >&2; exit 1; }
	@test -f $(TOP_LANE_VIEWS)/READY || { echo "top-finish: no finished lane views in $(TOP_LANE_VIEWS)" >&2; exit 1; }
	$(TOP_ORFS) LANE_VIEWS=$(TOP_BUILD_VIEWS) $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc
	$(TOP_ORFS) LANE_VIEWS=$(TOP_LANE_VIEWS) do-gds
	test -s $(TOP_RESULTS)/6_final.gds

# A variant that shares another's placement: copy its placed database, then run
# the clock tree and global route alone, and read the clock at three corners
TOP_PLACED ?= $(TOP_WORK)/results/asap7/pme_top/tree
top-seed:
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_PLACED)/3_place.odb $(TOP_PLACED)/3_place.sdc $(TOP_RESULTS)/

top-clock:
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) do-5_1_grt

TOP_CLOCK_STAGES ?= 4_cts 5_1_grt
top-clock-report:
	for stage in $(TOP_CLOCK_STAGES); do \
	  for corner in slow fast typ; do \
	    $(TOP_ORFS) CORNERS=$$corner TOP_CLOCK_STAGE=$$stage run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl \
	      RUN_LOG_NAME_STEM=clock_$${stage}_$$corner || exit 1; \
	  done; \
	done
	grep -h "^clock report" $(TOP_WORK)/logs/asap7/pme_top/$(TOP_VARIANT)/clock_*.log

# Mean clock arrivals of the trunk's groups on a stage's database, with its
# estimates and with sign-off's SPEF of it (TOP_GROUPS_SPEF_DIR, for a routed
# database: the parasitics folder of a sign-off run on it)
TOP_GROUPS_STAGE ?= 6_final
TOP_GROUPS_SPEF_DIR ?=
top-clock-groups:
	$(TOP_ORFS) TOP_GROUPS_ODB=$(CURDIR)/$(TOP_RESULTS)/$(TOP_GROUPS_STAGE).odb TOP_GROUPS_SPEF_DIR=$(TOP_GROUPS_SPEF_DIR) \
		run RUN_SCRIPT=$(CURDIR)/flow/top/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups_$(TOP_GROUPS_STAGE)
	grep -h "^clock groups" $(TOP_WORK)/logs/asap7/pme_top/$(TOP_VARIANT)/clock_groups_$(TOP_GROUPS_STAGE).log

# Flat mean clock arrival of each lane and of each head's registers at SS, as
# the skew check reads them, from sign-off runs of both levels
# (flow/top/clock_regions.tcl); with REGIONS_TARGET and REGIONS_STAGE (ps),
# the stage counts for TOP_CLOCK_POINT_STAGES
TOP_REGIONS_OUT ?= $(TOP_WORK)/signoff
TOP_REGIONS_LANE_OUT ?= build/lane/signoff
REGIONS_TARGET ?=
REGIONS_STAGE ?= 19.5
top-clock-regions:
	mkdir -p $(TOP_WORK)/clock-regions
	FLAT_TOP_NETLIST=$(TOP_REGIONS_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_REGIONS_OUT)/parasitics/SS.spef \
	FLAT_LANE_NETLIST=$(TOP_REGIONS_LANE_OUT)/layout/final.v FLAT_LANE_SPEF=$(TOP_REGIONS_LANE_OUT)/parasitics/SS.spef \
	FLAT_SDC=flow/top/pme_top.func.sdc,flow/top/pme_top.scan_off.sdc FLAT_MODE=func FLAT_CORNER=slow \
	FLAT_WORK=$(TOP_WORK)/clock-regions REGIONS_TARGET=$(REGIONS_TARGET) REGIONS_STAGE=$(REGIONS_STAGE) \
		taskset -c $(TOP_CPUS) sta -no_splash -threads $(TOP_CORES) -exit flow/top/clock_regions.tcl \
		> $(TOP_WORK)/clock-regions/regions.log 2>&1 || { tail -5 $(TOP_WORK)/clock-regions/regions.log; exit 1; }
	grep "^clock regions" $(TOP_WORK)/clock-regions/regions.log

# Routed length by layer and sign-off's R and C of each trunk net
# (TOP_WIRES_SPEF: a sign-off run's SPEF of this variant's final database)
TOP_WIRES_SPEF ?= $(TOP_WORK)/signoff/parasitics/SS.spef
top-clock-wires:
	$(PYTHON_EXE) flow/top/clock_wires.py $(TOP_RESULTS)/6_final.def $(TOP_WIRES_SPEF)

# Routed pictures from the final report's own images, scaled to a page's width
top-routed-image:
	convert $(TOP_WORK)/reports/asap7/pme_top/$(TOP_VARIANT)/final_routing.webp.png -resize 1800x runs/top_routed.png
	convert $(TOP_WORK)/reports/asap7/pme_top/$(TOP_VARIANT)/final_congestion.webp.png -resize 1800x runs/top_congestion.png
	convert $(TOP_WORK)/reports/asap7/pme_top/$(TOP_VARIANT)/final_worst_path.webp.png -resize 1800x runs/top_worst_path.png

top-early: top-synth
	signoff run signoff/pme_top.toml --early $(TOP_WORK)/pme_top.synth.v --out $(TOP_WORK)/signoff-early

top-clean:
	rm -rf $(TOP_WORK)/results/asap7/pme_top/$(TOP_VARIANT) $(TOP_WORK)/logs/asap7/pme_top/$(TOP_VARIANT) \
	       $(TOP_WORK)/reports/asap7/pme_top/$(TOP_VARIANT) $(TOP_WORK)/objects/asap7/pme_top/$(TOP_VARIANT)

# Event-port change order as a stage on the routed top, written as the ORFS
# variant eco: eco/eco.tcl edits the base variant's final database after the
# ECO netlist, then the final report and the GDS follow
TOP_ECO_VARIANT ?= eco
TOP_ECO_ODB     ?= $(TOP_WORK)/results/asap7/pme_top/closed/6_final.odb
TOP_ECO_SIGNOFF ?= $(TOP_WORK)/signoff
TOP_ECO_NETLIST ?= build/eco/pme_top_eco.synth.v
TOP_ECO_CPUS    ?= 8-14
TOP_ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_L
# Buffer at an event input that the change leaves feeding logic
TOP_ECO_INPUT_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Buffer in front of the new registers' scan enables (eco/edit.tcl, buffer_scan_enables)
TOP_ECO_SCAN_EN_BUFFER ?= BUFx4_ASAP7_75t_R
TOP_ECO_RESULTS  = $(TOP_WORK)/results/asap7/pme_top/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = taskset -c $(TOP_ECO_CPUS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_ECO_ODB=$(TOP_ECO_ODB) TOP_ECO_SIGNOFF=$(TOP_ECO_SIGNOFF) \
	TOP_ECO_NETLIST=$(TOP_ECO_NETLIST) TOP_ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) TOP_ECO_INPUT_BUFFER=$(TOP_ECO_INPUT_BUFFER) TOP_ECO_SCAN_EN_BUFFER=$(TOP_ECO_SCAN_EN_BUFFER) TOP_ECO_NETLIST_DATA=$(TOP_ECO_RESULTS)/eco_netlist.tcl \
	TOP_ECO_REPAIR_DESIGN=1

.PHONY: top-eco top-eco-route top-eco-image top-eco-placed-image

# The edits (eco/eco.tcl) write 6_0_eco_edits.odb, and the repair and global
# route (eco/eco_repair.tcl, a session of its own) write 6_0_eco_grt.odb; the detailed
# route, which takes over an hour, starts from it and can be run alone. The
# post-route setup repair (eco/route_fix.tcl) follows it on the routed
# extraction.
top-eco:
	@test -s $(TOP_ECO_NETLIST) || { echo "top-eco: no ECO netlist at $(TOP_ECO_NETLIST)" >&2; exit 1; }
	@test -s $(TOP_ECO_ODB) || { echo "top-eco: no routed top at $(TOP_ECO_ODB)" >&2; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(TOP_ECO_ORFS) RUN_SCRIPT=eco/netlist.tcl RUN_LOG_NAME_STEM=6_0_eco_netlist run
	$(TOP_ECO_ORFS) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_ECO_ORFS) RUN_SCRIPT=eco/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
	$(MAKE) --no-print-directory top-eco-route

top-eco-route:
	@test -s $(TOP_ECO_RESULTS)/6_0_eco_grt.odb || { echo "top-eco-route: run make top-eco first" >&2; exit 1; }
	$(TOP_ECO_ORFS) RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	$(TOP_ECO_ORFS) RUN_SCRIPT=eco/route_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix run
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds

# The ECO's south centre with its new cells outlined, placed and routed
top-eco-placed-image:
	$(PYTHON_EXE) eco/south_image.py $(TOP_ECO_RESULTS)/6_0_eco_grt.def $(TOP_LANE_VIEWS)/pme_lane.lef \
		$(TOP_ECO_RESULTS)/eco_new_cells.txt runs/top_eco_south.png 490 0 610 36

top-eco-image:
	$(PYTHON_EXE) eco/south_image.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_LANE_VIEWS)/pme_lane.lef \
		$(TOP_ECO_RESULTS)/eco_new_cells.txt runs/top_eco_south.png 490 0 610 36

# Closure stage on the routed base, written as the ORFS variant closed:
# flow/top/closure.tcl repairs slew and hold on the base's final database
# with sign-off's parasitics of that database (a sign-off run of the base,
# at least its parasitics, in TOP_CLOSE_SIGNOFF), then the final report and
# the GDS follow. Sign-off and the ECO read the closed variant.
TOP_CLOSE_VARIANT ?= closed
TOP_CLOSE_BASE    ?= trunk
TOP_CLOSE_ODB     ?= $(TOP_WORK)/results/asap7/pme_top/$(TOP_CLOSE_BASE)/6_final.odb
TOP_CLOSE_SIGNOFF ?= $(TOP_WORK)/signoff-base
TOP_CLOSE_CPUS    ?= 7-14
TOP_CLOSE_CORES   ?= 8
TOP_CLOSE_RESULTS  = $(TOP_WORK)/results/asap7/pme_top/$(TOP_CLOSE_VARIANT)
TOP_CLOSE_ORFS = taskset -c $(TOP_CLOSE_CPUS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) \
	NUM_CORES=$(TOP_CLOSE_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_CLOSE_ODB=$(TOP_CLOSE_ODB) TOP_CLOSE_SIGNOFF=$(TOP_CLOSE_SIGNOFF) \
	TOP_CLOSE_SLEW_MARGIN=35 TOP_CLOSE_CAP_MARGIN=15 TOP_CLOSE_HOLD_MARGIN=8 \
	TOP_CLOSE_DELAY_CELL=BUFx2_ASAP7_75t_L TOP_CLOSE_DELAY_PS=8 \
	TOP_CLOSE_SHIFT_MISSES=$(abspath $(TOP_CLOSE_RESULTS))/closure_shift_misses.txt

.PHONY: top-closure-signoff top-closure top-closure-resume top-closure-repair top-grid-straps

# Sign-off's parasitics of the base, which the closure stage reads
top-closure-signoff:
	signoff run signoff/pme_top.toml -D variant=$(TOP_CLOSE_BASE) --only parasitics --out $(TOP_CLOSE_SIGNOFF)

# The router's passes are capped (TOP_CLOSE_DRT_END_ITER): on the rebuilt
# top its last passes on stubborn tiles took 17 minutes each (top-closure-3)
TOP_CLOSE_DRT_END_ITER ?= 28

# Repair round after the closure route (flow/top/closure_repair.tcl): the
# router's leftover violations routed again with their neighbourhood, and
# the flat-timing hold endpoints of TOP_REPAIR_HOLD_LIST
# A halo of 3 um around each violation took 612 nets off, and the router
# stopped improving at 108 violations in that crowded south-band corner;
# the violations' own nets alone (halo 0) routed clean (top-repair-1)
TOP_REPAIR_HOLD_LIST ?= flow/top/closure_flat_hold.txt
TOP_REPAIR_HALO_UM   ?= 0
# A stop on a pin without an access point (DRT-1231) lists its cell in
# closure_access_cells.txt or repair_access_cells.txt (flow/top/route_retry.tcl),
# and the stage runs again from its database before the route with those
# cells' nets taken off, at most three more times
TOP_REPAIR_ONCE = $(TOP_CLOSE_ORFS) TOP_CLOSE_DRT_END_ITER=$(TOP_CLOSE_DRT_END_ITER) \
	TOP_REPAIR_HOLD_LIST=$(abspath $(TOP_REPAIR_HOLD_LIST)) TOP_REPAIR_HALO_UM=$(TOP_REPAIR_HALO_UM) \
	RUN_SCRIPT=flow/top/closure_repair.tcl
TOP_REPAIR_RUN = rm -f $(TOP_CLOSE_RESULTS)/repair_access_cells.txt; \
	$(TOP_REPAIR_ONCE) RUN_LOG_NAME_STEM=6_0_repair run || \
	for again in 1 2 3; do \
		test -s $(TOP_CLOSE_RESULTS)/repair_access_cells.txt || exit 1; \
		$(TOP_REPAIR_ONCE) RUN_LOG_NAME_STEM=6_0_repair_again$$again run && break; \
		test $$again != 3 || exit 1; \
	done
# Supply straps over the lanes' centres and beside the grid's M8 straps, on
# the repair round's database (flow/top/grid_straps.py): sign-off's ir check
# puts each lane's current at the middle of its M6 pin shapes, up to 5.6 um
# from the grid's nearest M7 strap of the net (run signoff-all-9)
TOP_GRID_STRAPS_RUN = RESULTS_DIR=$(TOP_CLOSE_RESULTS) taskset -c $(TOP_CLOSE_CPUS) \
	openroad -python -exit -no_splash -threads 1 flow/top/grid_straps.py
TOP_CLOSE_RESUME_RUN = $(TOP_CLOSE_ORFS) TOP_CLOSE_RESUME=1 TOP_CLOSE_DRT_END_ITER=$(TOP_CLOSE_DRT_END_ITER) \
	RUN_SCRIPT=flow/top/closure.tcl
TOP_CLOSE_AGAIN = for again in 1 2 3; do \
		test -s $(TOP_CLOSE_RESULTS)/closure_access_cells.txt || exit 1; \
		$(TOP_CLOSE_RESUME_RUN) RUN_LOG_NAME_STEM=6_0_closure_again$$again run && break; \
		test $$again != 3 || exit 1; \
	done

# The stage again from its own database before the detailed route
top-closure-resume:
	@test -s $(TOP_CLOSE_RESULTS)/6_0_closure_grt.odb || { echo "top-closure-resume: run make top-closure first" >&2; exit 1; }
	rm -f $(TOP_CLOSE_RESULTS)/6_0_closure.odb $(TOP_CLOSE_RESULTS)/6_0_repair.odb $(TOP_CLOSE_RESULTS)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_final.*
	$(TOP_CLOSE_RESUME_RUN) RUN_LOG_NAME_STEM=6_0_closure_resume run || { $(TOP_CLOSE_AGAIN); }
	$(TOP_REPAIR_RUN)
	$(TOP_GRID_STRAPS_RUN)
	test -s $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	$(TOP_CLOSE_ORFS) do-6_report do-gds

# The grid straps alone, from the repair round's database
top-grid-straps:
	@test -s $(TOP_CLOSE_RESULTS)/6_0_repair.odb || { echo "top-grid-straps: run make top-closure first" >&2; exit 1; }
	rm -f $(TOP_CLOSE_RESULTS)/6_0_straps.odb $(TOP_CLOSE_RESULTS)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_final.*
	$(TOP_GRID_STRAPS_RUN)
	test -s $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	$(TOP_CLOSE_ORFS) do-6_report do-gds

# The repair round alone, from the closure route's database
top-closure-repair:
	@test -s $(TOP_CLOSE_RESULTS)/6_0_closure.odb || { echo "top-closure-repair: run make top-closure first" >&2; exit 1; }
	rm -f $(TOP_CLOSE_RESULTS)/6_0_repair.odb $(TOP_CLOSE_RESULTS)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_final.*
	$(TOP_REPAIR_RUN)
	$(TOP_GRID_STRAPS_RUN)
	test -s $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	$(TOP_CLOSE_ORFS) do-6_report do-gds

top-closure:
	@test -s $(TOP_CLOSE_ODB) || { echo "top-closure: no routed base at $(TOP_CLOSE_ODB)" >&2; exit 1; }
	@test -s $(TOP_CLOSE_SIGNOFF)/parasitics/SS.spef || { echo "top-closure: no sign-off parasitics in $(TOP_CLOSE_SIGNOFF); run make top-closure-signoff" >&2; exit 1; }
	mkdir -p $(TOP_CLOSE_RESULTS)
	rm -f $(TOP_CLOSE_RESULTS)/6_* $(TOP_CLOSE_RESULTS)/closure_access_cells.txt
	cp $(dir $(TOP_CLOSE_ODB))6_final.sdc $(TOP_CLOSE_RESULTS)/6_1_fill.sdc
	$(TOP_CLOSE_ORFS) RUN_SCRIPT=flow/top/closure_shift.tcl RUN_LOG_NAME_STEM=6_0_closure_shift run
	$(TOP_CLOSE_ORFS) TOP_CLOSE_DRT_END_ITER=$(TOP_CLOSE_DRT_END_ITER) \
		RUN_SCRIPT=flow/top/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run || { $(TOP_CLOSE_AGAIN); }
	$(TOP_REPAIR_RUN)
	$(TOP_GRID_STRAPS_RUN)
	test -s $(TOP_CLOSE_RESULTS)/6_1_fill.odb
	$(TOP_CLOSE_ORFS) do-6_report do-gds
