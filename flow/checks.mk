# Physical checks of our own: bank boundary, VT mix and IR drop of both levels

# The checks read the stage named here and never build it, so a missing
# database fails the check instead of starting the back end.
CHECK_STAGE ?= 6_final
CHECK_BANK_DB ?= $(BANK_BUILD)/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(TOP_BUILD)/$(CHECK_STAGE).odb
BANK_SIGNOFF ?= build/signoff/rru_bank/report.json
TOP_SIGNOFF ?= build/signoff/rru_top/report.json

.PHONY: check-boundary check-vt ir-sum physchecks-selftest

check-boundary:
	TOP_DB=$(CHECK_TOP_DB) BANK_DB=$(CHECK_BANK_DB) $(OPENROAD) scripts/check_boundary.tcl

check-vt:
	DATABASES="$(CHECK_BANK_DB) $(CHECK_TOP_DB)" $(OPENROAD) scripts/check_vt.tcl

ir-sum:
	python3 scripts/ir_sum.py --bank $(BANK_SIGNOFF) --top $(TOP_SIGNOFF)

physchecks-selftest:
	bash scripts/physchecks_selftest.sh

# Hold at FF by endpoint after the global-route stage against hold after
# detailed routing, before the final stage's rounds change the netlist: the
# worst endpoints of each may differ by 10 ps at most.
.PHONY: hold-compare hold-compare-selftest
hold-compare:
	python3 scripts/hold_compare.py $(TOP_BUILD)/5_1_grt_hold.rpt $(TOP_BUILD)/6_final_hold.rpt

hold-compare-selftest:
	bash scripts/hold_compare_selftest.sh
