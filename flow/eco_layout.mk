# Functional ECO of the routed bank, from the base database and the patched RTL

ECO_BANK_BUILD := build/eco/rru_bank
ECO_BANK_WORK := build/eco_bank_work
ECO_BANK_RTL := $(addprefix $(ECO_BUILD)/,$(BANK_FILES))
ECO_BANK_VIEWS := $(ECO_BANK_BUILD)/rru_bank.lef $(foreach corner,ss tt ff,$(ECO_BANK_BUILD)/rru_bank_$(corner).lib)
ECO_BANK_STAGE = LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) $(OPENROAD) -log $(ECO_BANK_BUILD)/$(1).log flow/lib/$(2).tcl

.PHONY: eco-bank eco-bank-synth eco-bank-patch eco-bank-route eco-bank-final eco-bank-abstract eco-bank-scan eco-bank-signoff

eco-bank: $(ECO_BANK_BUILD)/6_final.odb $(ECO_BANK_BUILD)/6_final.gds $(ECO_BANK_BUILD)/eco_count.txt $(ECO_BANK_VIEWS)
eco-bank-synth: $(ECO_BANK_BUILD)/1_synth.v
eco-bank-patch: $(ECO_BANK_BUILD)/eco_edits.txt
eco-bank-route: $(ECO_BANK_BUILD)/5_2_route.odb
eco-bank-final: $(ECO_BANK_BUILD)/6_final.odb $(ECO_BANK_BUILD)/6_final.gds
eco-bank-abstract: $(ECO_BANK_VIEWS)

# The patched copy of the RTL comes from flow/eco.mk.
$(ECO_BANK_RTL): $(ECO_BUILD)/rtl.stamp ;

# The base database is the signed-off bank as built. Its files count by
# content like any other input, but nothing here remakes them, because the
# ECO must start from exactly that layout.
$(HASHES)/eco_base/%.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(BANK_BUILD)/$* || { echo "eco: no base file $(BANK_BUILD)/$*"; exit 1; }
	@sum=$$(sha256sum $(BANK_BUILD)/$* | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@
eco_base = $(addprefix $(HASHES)/eco_base/,$(addsuffix .sha,$(1)))

# resynthesis of the patched RTL with the bank's own script
$(HASHES)/$(ECO_BANK_BUILD)/rtl.list: LIST = $(ECO_BANK_RTL)
$(ECO_BANK_BUILD)/1_synth.v: $(call hashed,$(ECO_BANK_RTL) flow/lib/synth.tcl flow/rru_bank/setup.tcl) $(HASHES)/$(ECO_BANK_BUILD)/rtl.list
	@mkdir -p $(@D)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) RTL_FILES="$(ECO_BANK_RTL)" yosys -q -l $(ECO_BANK_BUILD)/1_synth.log -c flow/lib/synth.tcl
	@grep -m1 ' cells$$' $(ECO_BANK_BUILD)/synth_stat.txt

# The patch: the edits that make the base database the resynthesized
# netlist, checked against it by simulation before they are written.
$(ECO_BANK_BUILD)/eco_edits.txt: $(call hashed,$(ECO_BANK_BUILD)/1_synth.v flow/rru_bank/setup.tcl flow/rru_bank/eco_diff.tcl flow/rru_bank/eco_patch.tcl) \
	    $(call eco_base,6_final.odb)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) BASE_BUILD=$(BANK_BUILD) ECO_NETLIST=$(ECO_BANK_BUILD)/1_synth.v OUTPUT=$@ \
	    $(OPENROAD) -log $(ECO_BANK_BUILD)/5_eco_diff.log flow/rru_bank/eco_diff.tcl

# The edits on the base database, their placement and the incremental route.
# The script runs its detailed route at eight threads and the rest at four.
$(ECO_BANK_BUILD)/5_2_route.odb: $(call hashed,$(ECO_BANK_BUILD)/eco_edits.txt $(BANK_SETTINGS) flow/lib/report.tcl flow/lib/eco_room.tcl \
	    flow/rru_bank/clock.tcl flow/rru_bank/eco.tcl) $(call eco_base,6_final.odb 6_final.spef scan_chains_cts.txt)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) BASE_BUILD=$(BANK_BUILD) ECO_EDITS=$(ECO_BANK_BUILD)/eco_edits.txt \
	    $(OPENROAD) -log $(ECO_BANK_BUILD)/5_eco.log flow/rru_bank/eco.tcl

$(ECO_BANK_BUILD)/scan_chains_cts.txt: $(ECO_BANK_BUILD)/5_2_route.odb ;

# The base's final stage (fill, views, extraction and the slew fix), then
# Vt swaps on the paths that the extracted wires still fail.
$(ECO_BANK_BUILD)/6_final.odb: $(call hashed,$(ECO_BANK_BUILD)/5_2_route.odb $(BANK_SETTINGS) flow/lib/report.tcl flow/lib/final.tcl \
	    flow/lib/eco_slew.tcl flow/rru_bank/clock.tcl flow/rru_bank/eco_vt.tcl)
	$(call ECO_BANK_STAGE,6_final,final)
	$(call ECO_BANK_STAGE,6_eco_slew,eco_slew)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) $(OPENROAD) -log $(ECO_BANK_BUILD)/6_eco_vt.log flow/rru_bank/eco_vt.tcl

$(ECO_BANK_BUILD)/6_final.def $(ECO_BANK_BUILD)/6_final.v $(ECO_BANK_BUILD)/6_final.spef: $(ECO_BANK_BUILD)/6_final.odb ;

# cells added, removed, moved and resized against the base, at most 2% added or moved
$(ECO_BANK_BUILD)/eco_count.txt: $(call hashed,$(ECO_BANK_BUILD)/6_final.odb flow/rru_bank/eco_count.tcl) $(call eco_base,6_final.odb)
	BASE_DATABASE=$(BANK_BUILD)/6_final.odb DATABASE=$(ECO_BANK_BUILD)/6_final.odb OUTPUT=$@.new \
	    $(OPENROAD) flow/rru_bank/eco_count.tcl
	mv $@.new $@

# GDS as for the base
$(ECO_BANK_BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(ORFS_UTIL)/generate_klayout_tech.py --template $< --output $@ --reference-dir $(ECO_BANK_BUILD) \
	    --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_128x64.lef

$(ECO_BANK_BUILD)/6_final.gds: $(call hashed,$(ECO_BANK_BUILD)/6_final.def) $(ECO_BANK_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=rru_bank -rd in_def=$$(realpath $(ECO_BANK_BUILD))/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(ECO_BANK_BUILD)/klayout.lyt -rd out_file=$(@D)/6_final.new.gds \
	    -r $(ORFS_UTIL)/def2stream.py > $(ECO_BANK_BUILD)/6_gds.log 2>&1 || { tail $(ECO_BANK_BUILD)/6_gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

# Abstract views as for the base: the LEF, and each Liberty corner in a session of its own
$(ECO_BANK_BUILD)/abstract.sdc: $(call hashed,constraints/rru_bank_func.sdc)
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_timing_derate constraints/rru_bank_func.sdc > $@

$(ECO_BANK_BUILD)/rru_bank.lef: $(call hashed,$(ECO_BANK_BUILD)/6_final.odb flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) CORNERS=tt VIEW=lef DATABASE=$(ECO_BANK_BUILD)/6_final.odb \
	    $(OPENROAD) -log $(ECO_BANK_BUILD)/abstract_lef.log flow/lib/abstract.tcl

$(foreach corner,ss tt ff,$(ECO_BANK_BUILD)/rru_bank_$(corner).lib): $(ECO_BANK_BUILD)/rru_bank_%.lib: \
	    $(call hashed,$(ECO_BANK_BUILD)/6_final.odb $(ECO_BANK_BUILD)/6_final.spef $(ECO_BANK_BUILD)/abstract.sdc $(SESSION) flow/lib/abstract.tcl)
	LEVEL=rru_bank BUILD=$(ECO_BANK_BUILD) CORNERS=$* VIEW=lib DATABASE=$(ECO_BANK_BUILD)/6_final.odb \
	    $(OPENROAD) -log $(ECO_BANK_BUILD)/abstract_$*.log flow/lib/abstract.tcl

# scan shift of the ECO netlist along its own chain listing
eco-bank-scan: $(ECO_BANK_BUILD)/6_final.odb $(ECO_BANK_BUILD)/scan_chains_cts.txt
	@mkdir -p $(ECO_BANK_WORK)/scan
	DATABASE=$(ECO_BANK_BUILD)/6_final.odb OUTPUT=$(ECO_BANK_WORK)/scan/rru_bank_6_final.v \
	    $(OPENROAD) scripts/scan_netlist.tcl > $(ECO_BANK_WORK)/scan/netlist.log 2>&1
	LEVEL=rru_bank NETLISTS=$(ECO_BANK_WORK)/scan/rru_bank_6_final.v LISTINGS=rru_bank=$(ECO_BANK_BUILD)/scan_chains_cts.txt \
	    OUT=$(ECO_BANK_WORK)/scan/rru_bank_6_final scripts/scan_shift.sh

# Sign-off reads paths from the project's root, so the ECO revision's design
# description names the patched RTL and bench where they lie.
$(ECO_BANK_BUILD)/rru_bank.json: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp
	@mkdir -p $(@D)
	sed -e 's#"rtl/#"$(ECO_BUILD)/rtl/#g' -e 's#"tb/#"$(ECO_BUILD)/tb/#g' $(ECO_BUILD)/designs/rru_bank.json > $@

eco-bank-signoff: eco-bank $(ECO_BANK_BUILD)/rru_bank.json
	$(SIGNOFF) run signoff/rru_bank_eco.toml --out $(ECO_BANK_WORK)/signoff
