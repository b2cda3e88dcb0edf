# pme_top, ECO revision: the top's settings on the patched RTL and the ECO's SDC

ECO_RTL ?= build/eco/rtl

PME_TOP_RTL = $(sort $(wildcard $(ECO_RTL)/pme_top*.v)) $(ECO_RTL)/pme_sync.v $(ECO_RTL)/pme_reset_sync.v \
              flow/common/pme_clock_gate.v

include flow/top/config.mk

export SDC_FILE = eco/pme_top_eco.func.sdc
export TOP_SDC  = eco/pme_top_eco.func.sdc
