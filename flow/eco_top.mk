# ECO revision of the top: the routed base top with the ECO bank's views and stream

ECO_TOP_BUILD := build/eco/rru_top
ECO_TOP_WORK := build/eco_top_work
ECO_TOP_STAGE = LEVEL=rru_top BUILD=$(ECO_TOP_BUILD) BLOCK_VIEWS=$(ECO_BANK_BUILD) $(OPENROAD) -log $(ECO_TOP_BUILD)/$(1).log $(2)

.PHONY: eco-top eco-top-final eco-top-signoff eco-top-selftest

eco-top: $(ECO_TOP_BUILD)/1_synth.v $(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/eco_count.txt
eco-top-final: $(ECO_TOP_BUILD)/6_final.odb

# resynthesis of the patched RTL with the top's own script; the banks are
# hardened blocks there, so the netlist should equal the base's
ECO_TOP_RTL := $(addprefix $(ECO_BUILD)/,$(TOP_FILES))
$(filter-out $(ECO_BANK_RTL),$(ECO_TOP_RTL)): $(ECO_BUILD)/rtl.stamp ;
$(HASHES)/$(ECO_TOP_BUILD)/rtl.list: LIST = $(ECO_TOP_RTL)
$(ECO_TOP_BUILD)/1_synth.v: $(call hashed,$(ECO_TOP_RTL) flow/lib/synth.tcl flow/rru_top/setup.tcl) $(HASHES)/$(ECO_TOP_BUILD)/rtl.list
	@mkdir -p $(@D)
	LEVEL=rru_top BUILD=$(ECO_TOP_BUILD) RTL_FILES="$(ECO_TOP_RTL)" yosys -q -l $(ECO_TOP_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@if cmp -s $@ $(TOP_BUILD)/1_synth.v; then echo "eco: the top's netlist equals the base's"; else echo "eco: the top's netlist differs from the base's"; fi

# The base top counts by content and is never remade here.
$(HASHES)/eco_top_base/%.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(TOP_BUILD)/$* || { echo "eco: no base file $(TOP_BUILD)/$*"; exit 1; }
	@sum=$$(sha256sum $(TOP_BUILD)/$* | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@
eco_top_base = $(addprefix $(HASHES)/eco_top_base/,$(addsuffix .sha,$(1)))

# The base's wires and parasitics are the start. The bank check and the
# timing with the ECO views come first, then the base's final steps: the slew
# fix and the routed timing ECO, which write 6_final in place. The first step
# writes the database, so a later step that fails deletes it again: left
# behind, it would pass for a finished stage.
$(ECO_TOP_BUILD)/6_final.odb: $(call eco_top_base,6_final.odb 6_final.spef) \
	    $(call hashed,$(ECO_BANK_VIEWS) $(TOP_SETTINGS) flow/lib/report.tcl flow/rru_top/eco.tcl flow/lib/eco_slew.tcl flow/lib/eco_timing.tcl scripts/flat_sta.tcl scripts/flat_sta.sh $(TOP_CLOCK))
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/6_final.spef $(ECO_TOP_BUILD)/6_final.spef
	cp $(TOP_BUILD)/6_final.v $(ECO_TOP_BUILD)/6_final.v
	BASE_BUILD=$(TOP_BUILD) $(call ECO_TOP_STAGE,6_eco_start,flow/rru_top/eco.tcl) && \
	  $(call ECO_TOP_STAGE,6_eco_slew,flow/lib/eco_slew.tcl) && \
	  $(MAKE) --no-print-directory TOP_BUILD=$(ECO_TOP_BUILD) BANK_BUILD=$(ECO_BANK_BUILD) bank-input-slack-top-run && \
	  $(MAKE) --no-print-directory THREADS=8 eco-top-timing-run || { rm -f $@; exit 1; }

.PHONY: eco-top-timing-run
eco-top-timing-run:
	BANK_INPUT_SLACK=$(ECO_TOP_BUILD)/bank_input_slack.txt $(call ECO_TOP_STAGE,6_eco_timing,flow/lib/eco_timing.tcl)

$(ECO_TOP_BUILD)/6_final.def $(ECO_TOP_BUILD)/6_final.v $(ECO_TOP_BUILD)/6_final.spef: $(ECO_TOP_BUILD)/6_final.odb ;

# cells added, removed, moved and resized against the base top
$(ECO_TOP_BUILD)/eco_count.txt: $(call hashed,$(ECO_TOP_BUILD)/6_final.odb flow/rru_bank/eco_count.tcl) $(call eco_top_base,6_final.odb)
	BASE_DATABASE=$(TOP_BUILD)/6_final.odb DATABASE=$(ECO_TOP_BUILD)/6_final.odb OUTPUT=$@.new \
	    $(OPENROAD) flow/rru_bank/eco_count.tcl
	mv $@.new $@

# GDS as for the base, with the ECO bank's stream merged
$(ECO_TOP_BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(ECO_BANK_BUILD)/rru_bank.lef
	@mkdir -p $(@D)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(ECO_TOP_BUILD) \
	    --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef $(ECO_BANK_BUILD)/rru_bank.lef

$(ECO_TOP_BUILD)/6_final.gds: $(call hashed,$(ECO_TOP_BUILD)/6_final.def $(ECO_BANK_BUILD)/6_final.gds) $(ECO_TOP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=rru_top -rd in_def=$$(realpath $(ECO_TOP_BUILD))/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $$(realpath $(ECO_BANK_BUILD))/6_final.gds" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(ECO_TOP_BUILD)/klayout.lyt -rd out_file=$(@D)/6_final.new.gds \
	    -r $(ORFS_UTIL)/def2stream.py > $(ECO_TOP_BUILD)/6_gds.log 2>&1 || { tail $(ECO_TOP_BUILD)/6_gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

# design description of the ECO revision, naming the patched RTL and bench
$(ECO_TOP_BUILD)/rru_top.json: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp
	@mkdir -p $(@D)
	sed -e 's#"rtl/#"$(ECO_BUILD)/rtl/#g' -e 's#"tb/#"$(ECO_BUILD)/tb/#g' $(ECO_BUILD)/designs/rru_top.json > $@

eco-top-signoff: eco-top $(ECO_TOP_BUILD)/rru_top.json
	$(SIGNOFF) run signoff/rru_top_eco.toml --out $(ECO_TOP_WORK)/signoff

# The bank check must stop the ECO when a pin of the ECO bank has moved.
eco-top-selftest: $(ECO_BANK_VIEWS)
	mkdir -p $(ECO_TOP_WORK)/selftest
	cp $(ECO_BANK_BUILD)/rru_bank_*.lib $(ECO_TOP_WORK)/selftest/
	awk 'moved == 0 && /^  PIN /{pin = 1} pin && /^ *RECT /{$$2 = $$2 + 0.048; $$4 = $$4 + 0.048; moved = 1; pin = 0} {print}' \
	    $(ECO_BANK_BUILD)/rru_bank.lef > $(ECO_TOP_WORK)/selftest/rru_bank.lef
	! LEVEL=rru_top BUILD=$(ECO_TOP_WORK)/selftest BASE_BUILD=$(TOP_BUILD) BLOCK_VIEWS=$(ECO_TOP_WORK)/selftest \
	    $(OPENROAD) flow/rru_top/eco.tcl > $(ECO_TOP_WORK)/selftest/eco.log 2>&1
	grep 'top eco: pin .* has other shapes' $(ECO_TOP_WORK)/selftest/eco.log

# Our own checks on the ECO revision, as on the base. Each names its inputs,
# so a missing database fails the check.
.PHONY: eco-checks eco-scan-shift-top
eco-checks:
	@failed=""; \
	for step in "$(MAKE) eco-bank-scan" "$(MAKE) eco-scan-shift-top" \
	    "$(MAKE) four-state NETLISTS='$(ECO_TOP_BUILD)/6_final.v $(ECO_BANK_BUILD)/6_final.v'" \
	    "$(MAKE) flat-sta FLAT_TOP_NETLIST=$(ECO_TOP_BUILD)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_BUILD)/6_final.spef FLAT_BANK_NETLIST=$(ECO_BANK_BUILD)/6_final.v FLAT_BANK_SPEF=$(ECO_BANK_BUILD)/6_final.spef FLAT_STA_OUT=build/flat_sta_eco" \
	    "TOP_FLOORPLAN=$(TOP_BUILD)/2_floorplan.odb BANK_FLOORPLAN=$(BANK_BUILD)/2_floorplan.odb $(MAKE) check-boundary CHECK_TOP_DB=$(ECO_TOP_BUILD)/6_final.odb CHECK_BANK_DB=$(ECO_BANK_BUILD)/6_final.odb" \
	    "$(MAKE) check-vt CHECK_TOP_DB=$(ECO_TOP_BUILD)/6_final.odb CHECK_BANK_DB=$(ECO_BANK_BUILD)/6_final.odb" \
	    "$(MAKE) check-floorplan-final FLOORPLAN_BANK_DB=$(ECO_BANK_BUILD)/6_final.odb FLOORPLAN_TOP_DB=$(ECO_TOP_BUILD)/6_final.odb FLOORPLAN_BANK_VIEWS=$(ECO_BANK_BUILD)" \
	    "$(MAKE) ir-sum BANK_SIGNOFF=build/signoff/rru_bank-eco/report.json TOP_SIGNOFF=build/signoff/rru_top-eco/report.json"; do \
	  echo "== $$step"; eval $$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed$$failed"; exit 1; fi; echo "eco-checks: every step passed"

# scan shift through every chain of the ECO top over the ECO bank; the top's
# chains are the base's
eco-scan-shift-top: $(ECO_TOP_BUILD)/6_final.odb $(ECO_BANK_BUILD)/6_final.odb
	@mkdir -p $(ECO_TOP_WORK)/scan
	DATABASE=$(ECO_TOP_BUILD)/6_final.odb OUTPUT=$(ECO_TOP_WORK)/scan/rru_top_6_final.v \
	    $(OPENROAD) scripts/scan_netlist.tcl > $(ECO_TOP_WORK)/scan/top_netlist.log 2>&1
	DATABASE=$(ECO_BANK_BUILD)/6_final.odb OUTPUT=$(ECO_TOP_WORK)/scan/rru_bank_6_final.v \
	    $(OPENROAD) scripts/scan_netlist.tcl > $(ECO_TOP_WORK)/scan/bank_netlist.log 2>&1
	LEVEL=rru_top NETLISTS="$(ECO_TOP_WORK)/scan/rru_top_6_final.v $(ECO_TOP_WORK)/scan/rru_bank_6_final.v" \
	    LISTINGS="rru_top=$(TOP_BUILD)/scan_chains_cts.txt rru_bank=$(ECO_BANK_BUILD)/scan_chains_cts.txt" \
	    OUT=$(ECO_TOP_WORK)/scan/rru_top_6_final scripts/scan_shift.sh
