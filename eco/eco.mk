# Top-level ECO revision (pme_top-eco); included from the project's Makefile
#
# The base RTL, scripts and SDC stay as they are, so that make still rebuilds the
# base. The RTL change is a patch applied to a copy under build/eco.

ECO_WORK       ?= build/eco
ECO_RTL        := $(ECO_WORK)/rtl
ECO_PATCH      := eco/pme_top_eco.patch

.PHONY: eco-rtl

# patched RTL
eco-rtl: $(ECO_RTL)/pme_top.v

$(ECO_RTL)/pme_top.v: $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_RTL)
	patch -p1 -s -d $(ECO_WORK) < $(ECO_PATCH)
