# Valerian-RRU: RTL, bench, models, flow and sign-off

SHELL := /bin/bash
# a recipe that fails leaves no target that would pass for a finished stage
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

SIGNOFF ?= signoff

-include tb/bench.mk
-include tb/four_state/four_state.mk
-include tb/scan/scan.mk
-include model/model.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/flat_sta.mk
-include flow/eco.mk
-include formal/formal.mk
-include flow/eco_layout.mk
-include flow/eco_top.mk
-include flow/handoff.mk

.PHONY: help ci signoff signoff-ci signoff-early lint

help:
	@echo "make ci            checks run on every landing (the README's test command)"
	@echo "make bench         the testbench on the RTL"
	@echo "make model         the two Murphi models (outside CI)"
	@echo "make place-bank    the bank through placement"
	@echo "make place-top     the top through placement"
	@echo "make signoff       both revisions of every level to GDS, the whole sign-off of each and the own checks"
	@echo "make handoff       hand-off views of both revisions from their final databases"

# function checks of both levels
signoff-ci:
	$(SIGNOFF) run signoff/rru_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rru_bank
	$(SIGNOFF) run signoff/rru_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rru_top

ci:
	bash scripts/ci.sh

# Every level of both revisions from a clean checkout to GDS, then the sign-off
# of each under the release bars (BARS= for without) and our own checks on the
# final netlists. The bank's views come from its final database, so they are
# made in a second pass. The ECO revision starts from the base's final
# databases, and its bank is signed off before its top. Branches that need
# nothing from each other run side by side (scripts/signoff_all.sh).
signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" $(if $(filter undefined,$(origin BARS)),,BARS="$(BARS)") bash scripts/signoff_all.sh
