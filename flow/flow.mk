# Physical flow for rru_bank and rru_top, synthesis to placement

OPENROAD := openroad -threads 4 -no_splash -exit
BANK_BUILD ?= build/rru_bank
TOP_BUILD ?= build/rru_top
BANK_FILES ?= $(shell tclsh flow/lib/files.tcl rru_bank)
TOP_FILES ?= $(shell tclsh flow/lib/files.tcl rru_top)

.PHONY: synth-bank floorplan-bank place-bank abstract-bank synth-top floorplan-top place-top
.PHONY: ci-flow check-floorplan-bank check-floorplan-top check-floorplan-selftest FORCE

# Stages depend on the content of their inputs. Each input has a hash file under
# build/.hash that is rewritten only when its content changes, so a fresh checkout
# beside an existing build folder rebuilds nothing that is unchanged.
HASHES := build/.hash
hashed = $(addprefix $(HASHES)/,$(addsuffix .sha,$(1)))

$(HASHES)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# a file list is an input too
$(HASHES)/%.list: FORCE
	@mkdir -p $(@D)
	@sum=$$(echo '$(LIST)' | sha256sum | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

SESSION := flow/lib/session.tcl
BLOCK_VIEWS := $(BANK_BUILD)/rru_bank.lef $(foreach corner,ss tt ff,$(BANK_BUILD)/rru_bank_$(corner).lib)

# $(1) short name, $(2) level, $(3) build folder, $(4) RTL files, $(5) views of hardened blocks
define level_stages
synth-$(1): $(3)/1_synth.v
floorplan-$(1): $(3)/2_floorplan.odb
place-$(1): $(3)/3_place.odb

$(HASHES)/$(3)/rtl.list: LIST = $(4)
$(3)/1_synth.v: $$(call hashed,$(4) flow/lib/synth.tcl flow/$(2)/setup.tcl) $(HASHES)/$(3)/rtl.list
	@mkdir -p $(3)
	LEVEL=$(2) BUILD=$(3) RTL_FILES="$(4)" yosys -q -l $(3)/1_synth.log -c flow/lib/synth.tcl
	@grep -m1 ' cells$$$$' $(3)/synth_stat.txt

$(3)/2_floorplan.odb: $$(call hashed,$(3)/1_synth.v $(SESSION) flow/lib/floorplan.tcl flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl constraints/$(2)_func.sdc $(5))
	LEVEL=$(2) BUILD=$(3) BLOCK_VIEWS=$(BANK_BUILD) $(OPENROAD) -log $(3)/2_floorplan.log flow/lib/floorplan.tcl

$(3)/3_place.odb: $$(call hashed,$(3)/2_floorplan.odb $(SESSION) flow/lib/place.tcl flow/lib/scan_swap.tcl constraints/$(2)_func.sdc $(5))
	LEVEL=$(2) BUILD=$(3) BLOCK_VIEWS=$(BANK_BUILD) $(OPENROAD) -log $(3)/3_place.log flow/lib/place.tcl
endef

$(eval $(call level_stages,bank,rru_bank,$(BANK_BUILD),$(BANK_FILES),))
$(eval $(call level_stages,top,rru_top,$(TOP_BUILD),$(TOP_FILES),$(BLOCK_VIEWS)))

# Bank abstract: the LEF, and the Liberty views one corner to a session. The
# views come from the functional SDC without driving cells, which would count
# into every arc, and without derates, which the top applies to the views again.
abstract-bank: $(BLOCK_VIEWS)

$(BANK_BUILD)/abstract.sdc: $(call hashed,constraints/rru_bank_func.sdc)
	grep -v -e set_driving_cell -e set_timing_derate constraints/rru_bank_func.sdc > $@

$(BANK_BUILD)/rru_bank.lef: $(call hashed,$(BANK_BUILD)/3_place.odb flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(BANK_BUILD) CORNERS=tt VIEW=lef $(OPENROAD) -log $(BANK_BUILD)/abstract_lef.log flow/lib/abstract.tcl

$(BANK_BUILD)/rru_bank_%.lib: $(call hashed,$(BANK_BUILD)/3_place.odb $(BANK_BUILD)/abstract.sdc $(SESSION) flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(BANK_BUILD) CORNERS=$* VIEW=lib $(OPENROAD) -log $(BANK_BUILD)/abstract_$*.log flow/lib/abstract.tcl

# CI: the bank through placement, held to its constraints, macros and supplies
ci-flow: $(BANK_BUILD)/3_place.odb
	LEVEL=rru_bank BUILD=$(BANK_BUILD) $(OPENROAD) -log $(BANK_BUILD)/check_flow.log flow/lib/check_flow.tcl

# floorplan and scan targets
check-floorplan-bank: $(BANK_BUILD)/3_place.odb
	LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/3_place.odb FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/3_place.odb
	LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(TOP_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a bank with a mirrored SRAM and on a top with a cell in
# the monitor site, each for that reason.
check-floorplan-selftest: $(BANK_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb
	DATABASE=$(BANK_BUILD)/3_place.odb OUTPUT=$(BANK_BUILD)/selftest_sram_turned.odb $(OPENROAD) tests/cases/sram_turned.tcl
	! LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/selftest_sram_turned.odb FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BANK_BUILD)/selftest_sram_turned.log 2>&1
	grep '^FAIL SRAM orientation' $(BANK_BUILD)/selftest_sram_turned.log
	DATABASE=$(TOP_BUILD)/3_place.odb OUTPUT=$(TOP_BUILD)/selftest_keep_out.odb $(OPENROAD) tests/cases/cell_in_keep_out.tcl
	! LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(TOP_BUILD)/selftest_keep_out.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_BUILD)/selftest_keep_out.log 2>&1
	grep '^FAIL keep-out free of cells' $(TOP_BUILD)/selftest_keep_out.log
	@echo "check_floorplan selftest: both bad inputs rejected"
