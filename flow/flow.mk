# Physical flow for rru_bank and rru_top, synthesis to placement

# Four threads a run, eight for the sessions that route: results repeat at a
# fixed count. The detailed router itself runs at DRT_THREADS, since its result
# does not depend on the count (flow/lib/detail_route.tcl).
THREADS ?= 4
export THREADS
DRT_THREADS ?= 14
export DRT_THREADS
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
BANK_BUILD ?= build/rru_bank
TOP_BUILD ?= build/rru_top
BANK_FILES ?= $(shell tclsh flow/lib/files.tcl rru_bank)
TOP_FILES ?= $(shell tclsh flow/lib/files.tcl rru_top)

.PHONY: synth-bank floorplan-bank place-bank abstract-bank synth-top floorplan-top place-top
.PHONY: scan-bank cts-bank grt-bank route-bank final-bank gds-bank eco-room-bank check-floorplan-bank-final
.PHONY: ci-flow check-floorplan-bank check-floorplan-top check-floorplan-selftest FORCE

# Stages depend on the content of their inputs. Each input has a hash file under
# build/.hash that is rewritten only when its content changes, so a fresh checkout
# beside an existing build folder rebuilds nothing that is unchanged. A hash file
# is written beside and renamed, since make signoff runs two makes side by side.
HASHES := build/.hash
hashed = $(addprefix $(HASHES)/,$(addsuffix .sha,$(1)))

$(HASHES)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || { echo $$sum > $@.$$$$ && mv $@.$$$$ $@; }

# a file list is an input too
$(HASHES)/%.list: FORCE
	@mkdir -p $(@D)
	@sum=$$(echo '$(LIST)' | sha256sum | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || { echo $$sum > $@.$$$$ && mv $@.$$$$ $@; }

SESSION := flow/lib/session.tcl
BLOCK_VIEWS := $(BANK_BUILD)/rru_bank.lef $(foreach corner,ss tt ff,$(BANK_BUILD)/rru_bank_$(corner).lib)

# a level's own placement script, where it has one
place_script = $(firstword $(wildcard flow/$(1)/place.tcl) flow/lib/place.tcl)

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

$(3)/2_floorplan.odb: $$(call hashed,$(3)/1_synth.v $(SESSION) flow/lib/floorplan.tcl flow/$(2)/setup.tcl flow/$(2)/floorplan.tcl $(wildcard flow/$(2)/grid.tcl) constraints/$(2)_func.sdc $(5))
	LEVEL=$(2) BUILD=$(3) BLOCK_VIEWS=$(BANK_BUILD) $(OPENROAD) -log $(3)/2_floorplan.log flow/lib/floorplan.tcl

$(3)/3_place.odb: $$(call hashed,$(3)/2_floorplan.odb $(SESSION) $(call place_script,$(2)) flow/lib/scan_swap.tcl constraints/$(2)_func.sdc $(5))
	LEVEL=$(2) BUILD=$(3) BLOCK_VIEWS=$(BANK_BUILD) $(OPENROAD) -log $(3)/3_place.log $(call place_script,$(2))
endef

$(eval $(call level_stages,bank,rru_bank,$(BANK_BUILD),$(BANK_FILES),))
$(eval $(call level_stages,top,rru_top,$(TOP_BUILD),$(TOP_FILES),$(BLOCK_VIEWS)))

# Bank abstract: the LEF, and the Liberty views one corner to a session. The
# views come from the functional SDC without driving cells, which would count
# into every arc, and without derates, which the top applies to the views again.
# They are made from the routed bank once it exists; for early top work,
# 'make abstract-bank ABSTRACT_DB=build/rru_bank/3_place.odb' makes them from
# placement.
ABSTRACT_DB ?= $(if $(wildcard $(BANK_BUILD)/6_final.odb),$(BANK_BUILD)/6_final.odb,$(BANK_BUILD)/3_place.odb)
ABSTRACT_INPUTS := $(ABSTRACT_DB) $(if $(findstring 6_final,$(ABSTRACT_DB)),$(BANK_BUILD)/6_final.spef)

abstract-bank: $(BLOCK_VIEWS)

$(BANK_BUILD)/abstract.sdc: $(call hashed,constraints/rru_bank_func.sdc)
	grep -v -e set_driving_cell -e set_timing_derate constraints/rru_bank_func.sdc > $@

$(BANK_BUILD)/rru_bank.lef: $(call hashed,$(ABSTRACT_DB) flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(BANK_BUILD) CORNERS=tt VIEW=lef DATABASE=$(ABSTRACT_DB) $(OPENROAD) -log $(BANK_BUILD)/abstract_lef.log flow/lib/abstract.tcl

$(foreach corner,ss tt ff,$(BANK_BUILD)/rru_bank_$(corner).lib): $(BANK_BUILD)/rru_bank_%.lib: $(call hashed,$(ABSTRACT_INPUTS) $(BANK_BUILD)/abstract.sdc $(SESSION) flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(BANK_BUILD) CORNERS=$* VIEW=lib DATABASE=$(ABSTRACT_DB) $(OPENROAD) -log $(BANK_BUILD)/abstract_$*.log flow/lib/abstract.tcl

# Bank back end: scan stitching, clock tree with timing repair, global and
# detailed route, fill and the final views. Each stage reads its own settings
# and the functional SDC again.
BANK_SETTINGS := $(SESSION) flow/rru_bank/setup.tcl constraints/rru_bank_func.sdc
BANK_STAGE = LEVEL=rru_bank BUILD=$(BANK_BUILD) $(OPENROAD) -log $(BANK_BUILD)/$(1).log flow/lib/$(2).tcl
ASAP7 := /opt/orfs/flow/platforms/asap7
ORFS_UTIL := /opt/orfs/flow/util

scan-bank: $(BANK_BUILD)/3_scan.odb
cts-bank: $(BANK_BUILD)/4_cts.odb
grt-bank: $(BANK_BUILD)/5_1_grt.odb
route-bank: $(BANK_BUILD)/5_2_route.odb
final-bank: $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.gds
gds-bank: $(BANK_BUILD)/6_final.gds

$(BANK_BUILD)/3_scan.odb: $(call hashed,$(BANK_BUILD)/3_place.odb $(BANK_SETTINGS) flow/lib/scan_stitch.tcl)
	$(call BANK_STAGE,3_scan,scan_stitch)

$(BANK_BUILD)/4_cts.odb: $(call hashed,$(BANK_BUILD)/3_scan.odb $(BANK_SETTINGS) flow/lib/report.tcl flow/lib/cts.tcl flow/lib/scan_reorder.tcl flow/rru_bank/clock.tcl)
	$(call BANK_STAGE,4_cts,cts)

$(BANK_BUILD)/5_1_grt.odb: $(call hashed,$(BANK_BUILD)/4_cts.odb $(BANK_SETTINGS) flow/lib/report.tcl flow/lib/global_route.tcl flow/rru_bank/clock.tcl)
	$(call BANK_STAGE,5_1_grt,global_route)

$(BANK_BUILD)/5_2_route.odb: $(call hashed,$(BANK_BUILD)/5_1_grt.odb $(BANK_SETTINGS) flow/lib/detail_route.tcl)
	$(MAKE) --no-print-directory THREADS=8 route-bank-run

# detailed routing alone, at eight threads
.PHONY: route-bank-run
route-bank-run:
	$(call BANK_STAGE,5_2_route,detail_route)

$(BANK_BUILD)/6_final.odb: $(call hashed,$(BANK_BUILD)/5_2_route.odb $(BANK_SETTINGS) flow/lib/report.tcl flow/lib/final.tcl flow/lib/eco_slew.tcl)
	$(call BANK_STAGE,6_final,final)
	$(call BANK_STAGE,6_eco_slew,eco_slew)

$(BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.v $(BANK_BUILD)/6_final.spef: $(BANK_BUILD)/6_final.odb ;

# GDS: KLayout merges the cells' layouts into the DEF with the platform's
# technology and layer map. The technology's LEF paths are written relative to
# the DEF's folder, where KLayout looks for them. The SRAMs have no layout
# and stay empty cells.
$(BANK_BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BANK_BUILD) \
	    --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_128x64.lef

$(BANK_BUILD)/6_final.gds: $(call hashed,$(BANK_BUILD)/6_final.def) $(BANK_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=rru_bank -rd in_def=$$(realpath $(BANK_BUILD))/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(BANK_BUILD)/klayout.lyt -rd out_file=$(@D)/6_final.new.gds \
	    -r $(ORFS_UTIL)/def2stream.py > $(BANK_BUILD)/6_gds.log 2>&1 || { tail $(BANK_BUILD)/6_gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

# Top back end, the same stages against the bank's abstract. The bank's GDS
# goes into the top's stream.
TOP_SETTINGS := $(SESSION) flow/rru_top/setup.tcl constraints/rru_top_func.sdc $(BLOCK_VIEWS)
TOP_STAGE = LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) $(OPENROAD) -log $(TOP_BUILD)/$(1).log flow/lib/$(2).tcl
TOP_CLOCK := flow/rru_top/clock.tcl $(wildcard flow/rru_top/clock_balance.tcl)

.PHONY: scan-top cts-top grt-top route-top route-top-run final-top gds-top
scan-top: $(TOP_BUILD)/3_scan.odb
cts-top: $(TOP_BUILD)/4_cts.odb
grt-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb
final-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
gds-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/3_scan.odb: $(call hashed,$(TOP_BUILD)/3_place.odb $(TOP_SETTINGS) flow/lib/scan_stitch.tcl flow/rru_top/scan.tcl)
	$(call TOP_STAGE,3_scan,scan_stitch)

$(TOP_BUILD)/4_cts.odb: $(call hashed,$(TOP_BUILD)/3_scan.odb $(TOP_SETTINGS) flow/lib/report.tcl flow/lib/cts.tcl flow/lib/scan_reorder.tcl $(TOP_CLOCK))
	$(call TOP_STAGE,4_cts,cts)

$(TOP_BUILD)/5_1_grt.odb: $(call hashed,$(TOP_BUILD)/4_cts.odb $(TOP_SETTINGS) flow/lib/report.tcl flow/lib/global_route.tcl $(TOP_CLOCK))
	$(call TOP_STAGE,5_1_grt,global_route)

$(TOP_BUILD)/5_2_route.odb: $(call hashed,$(TOP_BUILD)/5_1_grt.odb $(TOP_SETTINGS) flow/lib/detail_route.tcl)
	$(MAKE) --no-print-directory THREADS=8 route-top-run

route-top-run:
	$(call TOP_STAGE,5_2_route,detail_route)

# The final stage ends with four rounds of ECO on the routed wires, the clock
# repair, the split of slow data nets, the bank clock balance and the timing
# repair, each of which rewrites 6_final in place (runs/top_eco_timing.rst), at
# eight threads for its route. The timing repair reads the bank inputs' setup
# slack from flat timing of the database it starts from. On a fresh route it
# has the hold repair of the whole top to do, and where its extracted figures
# still miss, a second timing round starts from them. The stage takes four to
# six hours, so each finished round is kept under rounds/, and a stage stopped
# part way resumes at its round for the same inputs (flow/lib/rounds.sh).
$(TOP_BUILD)/6_final.odb: $(call hashed,$(TOP_BUILD)/5_2_route.odb $(TOP_SETTINGS) flow/lib/report.tcl flow/lib/final.tcl flow/lib/eco_slew.tcl flow/lib/eco_timing.tcl flow/rru_top/eco_clock.tcl flow/rru_top/eco_split.tcl flow/rru_top/eco_balance.tcl scripts/flat_sta.tcl scripts/flat_sta.sh $(TOP_CLOCK))
	bash flow/lib/rounds.sh begin $(TOP_BUILD) $$(cat $^ | sha256sum | cut -c1-64)
	bash flow/lib/rounds.sh run $(TOP_BUILD) slew '$(call TOP_STAGE,6_final,final) && $(call TOP_STAGE,6_eco_slew,eco_slew)'
	bash flow/lib/rounds.sh run $(TOP_BUILD) clock '$(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-clock-top-run'
	bash flow/lib/rounds.sh run $(TOP_BUILD) split '$(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-split-top-run'
	bash flow/lib/rounds.sh run $(TOP_BUILD) balance '$(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-balance-top-run'
	bash flow/lib/rounds.sh run $(TOP_BUILD) timing '$(MAKE) --no-print-directory TOP_BUILD=$(TOP_BUILD) bank-input-slack-top-run && $(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-timing-top-run && cp $(TOP_BUILD)/6_eco_timing.log $(TOP_BUILD)/6_eco_timing_1.log && cp $(TOP_BUILD)/6_eco_timing.rpt $(TOP_BUILD)/6_eco_timing_1.rpt'
	bash flow/lib/rounds.sh run $(TOP_BUILD) timing2 'if bash flow/lib/round_met.sh $(TOP_BUILD)/6_eco_timing_1.log; then echo "rounds: the timing round met setup and hold, no second one"; else $(MAKE) --no-print-directory TOP_BUILD=$(TOP_BUILD) bank-input-slack-top-run && $(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-timing-top-run; fi'

# each of the first three rounds alone, on the final database as it stands
.PHONY: eco-clock-top-run eco-split-top-run eco-balance-top-run
eco-clock-top-run:
	ECO_STEP=clock CORNERS=tt $(call TOP_STAGE,6_eco_clock,eco_timing)

eco-split-top-run:
	ECO_STEP=split CORNERS=ss $(call TOP_STAGE,6_eco_split,eco_timing)

eco-balance-top-run:
	ECO_STEP=balance CORNERS=ff $(call TOP_STAGE,6_eco_balance,eco_timing)

# the timing ECO alone, on the final database as it stands
.PHONY: eco-timing-top
eco-timing-top:
	$(MAKE) --no-print-directory THREADS=8 TOP_BUILD=$(TOP_BUILD) eco-timing-top-run

.PHONY: eco-timing-top-run
eco-timing-top-run:
	BANK_INPUT_SLACK=$(TOP_BUILD)/bank_input_slack.txt $(call TOP_STAGE,6_eco_timing,eco_timing)

# Flat setup slack of the bank inputs on the final database as it stands, for
# the timing repair. The flat check itself fails while any path does, so the
# listing is judged by its own presence: it is deleted first and written last.
.PHONY: bank-input-slack-top-run
bank-input-slack-top-run:
	rm -f $(TOP_BUILD)/bank_input_slack.txt
	-BANK_INPUT_SLACK=$$(realpath $(TOP_BUILD))/bank_input_slack.txt $(MAKE) --no-print-directory flat-sta \
	    FLAT_TOP_NETLIST=$(TOP_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef \
	    FLAT_BANK_NETLIST=$(BANK_BUILD)/6_final.v FLAT_BANK_SPEF=$(BANK_BUILD)/6_final.spef \
	    FLAT_MODES=func FLAT_CORNERS=ss FLAT_STA_OUT=$(TOP_BUILD)/flat_round > $(TOP_BUILD)/bank_input_slack.log 2>&1
	test -s $(TOP_BUILD)/bank_input_slack.txt || { tail $(TOP_BUILD)/bank_input_slack.log; exit 1; }

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

$(TOP_BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(BANK_BUILD)/rru_bank.lef
	@mkdir -p $(@D)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP_BUILD) \
	    --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef $(BANK_BUILD)/rru_bank.lef

$(TOP_BUILD)/6_final.gds: $(call hashed,$(TOP_BUILD)/6_final.def $(BANK_BUILD)/6_final.gds) $(TOP_BUILD)/klayout.lyt
	bash flow/lib/rounds.sh check $(TOP_BUILD) timing2
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=rru_top -rd in_def=$$(realpath $(TOP_BUILD))/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $$(realpath $(BANK_BUILD))/6_final.gds" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$(@D)/6_final.new.gds \
	    -r $(ORFS_UTIL)/def2stream.py > $(TOP_BUILD)/6_gds.log 2>&1 || { tail $(TOP_BUILD)/6_gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

# Feed points of the top's grid for sign-off's IR-drop run, from its floorplan.
# The committed copy is signoff/rru_top_feed.toml, held equal to this one by
# sign-off's rebuilt check.
.PHONY: feed-points
feed-points: $(TOP_BUILD)/feed.toml

$(TOP_BUILD)/feed.toml: $(call hashed,$(TOP_BUILD)/2_floorplan.odb scripts/feed_points.tcl)
	DATABASE=$(TOP_BUILD)/2_floorplan.odb OUTPUT=$@ $(OPENROAD) scripts/feed_points.tcl

# ECO room in the bitmap loop cluster of the routed bank
eco-room-bank: $(BANK_BUILD)/6_final.odb
	ECO_ROOM=1 LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$< $(OPENROAD) flow/lib/eco_room.tcl

# CI: the bank through scan stitching, held to its constraints in every mode,
# macros and supplies. check-flow-top does the same on the top's stitched
# database, outside CI.
CHECK_MODES := func shift scan_enable
check_flow = failed=0; for mode in $(CHECK_MODES); do \
	  LEVEL=$(1) BUILD=$(2) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(2)/3_scan.odb MODE=$$mode \
	    $(OPENROAD) -log $(2)/check_flow_$$mode.log flow/lib/check_flow.tcl > /dev/null || failed=1; \
	  grep -h -E '^flow check|^FLOW CHECK|^  ' $(2)/check_flow_$$mode.log | head -20; \
	done; exit $$failed

.PHONY: check-flow-top ci-flow-selftest
ci-flow: $(BANK_BUILD)/3_scan.odb
	@$(call check_flow,rru_bank,$(BANK_BUILD))

check-flow-top: $(TOP_BUILD)/3_scan.odb
	@$(call check_flow,rru_top,$(TOP_BUILD))

# The check must fail on shift constraints that hold scan_en on the port, which
# leaves the flops behind clock gates without a clock in that mode.
ci-flow-selftest: $(BANK_BUILD)/3_scan.odb
	@mkdir -p $(BANK_BUILD)/selftest
	patch -s -o - constraints/rru_bank_shift.sdc tests/cases/shift_case_on_port.patch > $(BANK_BUILD)/selftest/port_case.sdc
	@if LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/3_scan.odb MODE=shift SDC=$(BANK_BUILD)/selftest/port_case.sdc \
	    $(OPENROAD) -log $(BANK_BUILD)/selftest/check_flow_port_case.log flow/lib/check_flow.tcl > /dev/null; then \
	  echo "ci-flow-selftest: FAIL, the check passed the port case"; exit 1; fi
	@grep -q 'check_setup in shift mode' $(BANK_BUILD)/selftest/check_flow_port_case.log || { echo "ci-flow-selftest: FAIL, the check failed for another reason"; exit 1; }
	@grep -m1 'unconstrained endpoints' $(BANK_BUILD)/selftest/check_flow_port_case.log
	@echo "ci-flow-selftest: pass, the port case fails the shift-mode check"

# floorplan and scan targets
check-floorplan-bank: $(BANK_BUILD)/3_place.odb
	LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/3_place.odb FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bank-final: $(BANK_BUILD)/6_final.odb
	LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/6_final.odb FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/3_place.odb
	LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(TOP_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Floorplan and scan targets on the final databases of either revision. The
# databases are no prerequisites, so a missing one fails the check by name.
FLOORPLAN_BANK_DB ?= $(BANK_BUILD)/6_final.odb
FLOORPLAN_TOP_DB ?= $(TOP_BUILD)/6_final.odb
FLOORPLAN_BANK_VIEWS ?= $(BANK_BUILD)
.PHONY: check-floorplan-final check-floorplan-final-selftest
check-floorplan-final:
	LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(FLOORPLAN_BANK_DB) FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(FLOORPLAN_BANK_VIEWS) DATABASE=$(FLOORPLAN_TOP_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a final top with one scan chain cut behind its input.
check-floorplan-final-selftest:
	@mkdir -p build/floorplan_selftest
	DATABASE=$(FLOORPLAN_TOP_DB) OUTPUT=build/floorplan_selftest/scan_chain_cut.odb $(OPENROAD) tests/cases/scan_chain_cut.tcl
	! LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(FLOORPLAN_BANK_VIEWS) DATABASE=build/floorplan_selftest/scan_chain_cut.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/floorplan_selftest/scan_chain_cut.log 2>&1
	grep '^FAIL scan chains  *7 stitched' build/floorplan_selftest/scan_chain_cut.log

# The check must fail on a bank with a mirrored SRAM, on a top with a cell in
# the monitor site and on a top with a cell in a bank channel, each for that reason.
check-floorplan-selftest: $(BANK_BUILD)/3_place.odb $(TOP_BUILD)/3_place.odb
	DATABASE=$(BANK_BUILD)/3_place.odb OUTPUT=$(BANK_BUILD)/selftest_sram_turned.odb $(OPENROAD) tests/cases/sram_turned.tcl
	! LEVEL=rru_bank BUILD=$(BANK_BUILD) DATABASE=$(BANK_BUILD)/selftest_sram_turned.odb FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BANK_BUILD)/selftest_sram_turned.log 2>&1
	grep '^FAIL SRAM orientation' $(BANK_BUILD)/selftest_sram_turned.log
	DATABASE=$(TOP_BUILD)/3_place.odb OUTPUT=$(TOP_BUILD)/selftest_keep_out.odb $(OPENROAD) tests/cases/cell_in_keep_out.tcl
	! LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(TOP_BUILD)/selftest_keep_out.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_BUILD)/selftest_keep_out.log 2>&1
	grep '^FAIL keep-out free of cells' $(TOP_BUILD)/selftest_keep_out.log
	DATABASE=$(TOP_BUILD)/3_place.odb OUTPUT=$(TOP_BUILD)/selftest_channel.odb $(OPENROAD) tests/cases/cell_in_channel.tcl
	! LEVEL=rru_top BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(BANK_BUILD) DATABASE=$(TOP_BUILD)/selftest_channel.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_BUILD)/selftest_channel.log 2>&1
	grep '^FAIL channels free of cells' $(TOP_BUILD)/selftest_channel.log
	@echo "check_floorplan selftest: every bad input rejected"
