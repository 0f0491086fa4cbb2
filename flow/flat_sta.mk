# Flat timing of rru_top with the bank netlists in place of the abstract

FLAT_TOP_NETLIST ?= $(or $(TOP_BUILD),build/rru_top)/6_final.v
FLAT_TOP_SPEF ?= $(or $(TOP_BUILD),build/rru_top)/6_final.spef
FLAT_BANK_NETLIST ?= $(or $(BANK_BUILD),build/rru_bank)/6_final.v
FLAT_BANK_SPEF ?= $(or $(BANK_BUILD),build/rru_bank)/6_final.spef
FLAT_MODES ?= func shift scan_enable
FLAT_CORNERS ?= ss ff
FLAT_STA_OUT ?= build/flat_sta

FLAT_STA_INPUTS = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF)

.PHONY: flat-sta flat-sta-selftest

# The views are no prerequisites: a missing one fails the check by name
# instead of starting the back end.
flat-sta:
	$(FLAT_STA_INPUTS) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" OUT=$(FLAT_STA_OUT) bash scripts/flat_sta.sh

flat-sta-selftest:
	$(FLAT_STA_INPUTS) OUT=$(FLAT_STA_OUT)/selftest bash scripts/flat_sta_selftest.sh
