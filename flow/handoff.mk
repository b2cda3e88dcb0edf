# Hand-off views of both revisions of the top and of the lane; included from the project's Makefile

HANDOFF_DIR     ?= build/handoff
HANDOFF_CPUS    ?= 12-13
HANDOFF_THREADS ?= 2
HANDOFF_LANE    ?= build/lane/views
HANDOFF_BASE    ?= build/top/results/asap7/pme_top/closed
HANDOFF_ECO     ?= build/top/results/asap7/pme_top/eco
# A sign-off run whose layout is the base's database; its SPEF is handed
# over. The ECO's views are extracted from its own database unless one is
# named here.
HANDOFF_BASE_SIGNOFF ?= build/top/signoff
HANDOFF_ECO_SIGNOFF  ?=

HANDOFF_VIEWS = LANE_VIEWS=$(HANDOFF_LANE) TOP_VIEW_CPUS=$(HANDOFF_CPUS) TOP_VIEW_THREADS=$(HANDOFF_THREADS) \
	flow/top/write_views.sh

.PHONY: handoff handoff-base handoff-eco handoff-lane

handoff: handoff-lane handoff-base handoff-eco

handoff-lane:
	@test -f $(HANDOFF_LANE)/READY || { echo "handoff-lane: no finished lane views in $(HANDOFF_LANE)" >&2; exit 1; }
	mkdir -p $(HANDOFF_DIR)/lane
	for view in pme_lane.lef pme_lane_slow.lib pme_lane_typ.lib pme_lane_fast.lib pme_lane.pins pme_lane.v \
	            pme_lane.spef pme_lane.gds pme_lane.func.sdc pme_lane.shift.sdc; do \
	  test -s $(HANDOFF_LANE)/$$view || { echo "handoff-lane: $(HANDOFF_LANE)/$$view missing" >&2; exit 1; }; \
	  cp $(HANDOFF_LANE)/$$view $(HANDOFF_DIR)/lane/ || exit 1; \
	done

handoff-base:
	$(HANDOFF_VIEWS) $(HANDOFF_BASE) $(HANDOFF_DIR)/base flow/top/pme_top.func.sdc flow/top/pme_top.shift.sdc \
		$(HANDOFF_BASE_SIGNOFF)
	$(MAKE) --no-print-directory handoff-check-base

handoff-eco:
	$(HANDOFF_VIEWS) $(HANDOFF_ECO) $(HANDOFF_DIR)/eco eco/pme_top_eco.func.sdc eco/pme_top_eco.shift.sdc \
		$(HANDOFF_ECO_SIGNOFF)
	$(MAKE) --no-print-directory handoff-check-eco

# Every segment, event and APB pin of each timing model has a timing arc.
# The APB block ignores penable and the byte-address bits, so those three
# inputs load nothing and have none.
HANDOFF_UNTIMED ?= apb_penable apb_paddr[0] apb_paddr[1]

handoff-check-%:
	for corner in slow typ fast; do \
	  awk -v untimed='$(HANDOFF_UNTIMED)' 'BEGIN { split(untimed, list, " "); for (i in list) skip[list[i]] = 1 } \
	    /pin *\("/ { split($$0, part, "\""); name = part[2] } \
	    /pin *\("(seg|evt|apb)_/ && !(name in skip) { arcs[name] = 0 } \
	    /related_pin/ && name in arcs { arcs[name]++ } \
	    END { for (name in arcs) if (!arcs[name]) { print FILENAME ": no arc on " name; bad = 1 } \
	          if (!length(arcs)) { print FILENAME ": no port found"; bad = 1 } exit bad }' \
	    $(HANDOFF_DIR)/$*/pme_top_$$corner.lib || exit 1; \
	done
