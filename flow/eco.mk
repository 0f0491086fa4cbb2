# Functional ECO: the frozen RTL and bench copied to build/eco, with the patches in eco/

ECO_BUILD := build/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := $(wildcard eco/tb.patch)
ECO_RTL_SOURCES := $(sort $(shell find rtl -type f) $(wildcard designs/*.json))
ECO_TB_SOURCES := $(sort $(shell find tb -type f))

# A patch must apply without fuzz, and a failed hunk writes no reject file.
ECO_PATCH = patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$(1)

.PHONY: eco-rtl eco-tb-patch eco-lint eco-bench eco-loop-compare

eco-rtl: $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/tb.stamp
eco-tb-patch: $(ECO_BUILD)/tb.stamp

# Inputs count by content, through the flow's hash files.
$(HASHES)/$(ECO_BUILD)/rtl.list: LIST = $(ECO_RTL_SOURCES)
$(HASHES)/$(ECO_BUILD)/tb.list: LIST = $(ECO_TB_SOURCES) $(ECO_TB_PATCH)

$(ECO_BUILD)/rtl.stamp: $(call hashed,$(ECO_RTL_SOURCES) $(ECO_RTL_PATCH)) $(HASHES)/$(ECO_BUILD)/rtl.list
	@rm -f $@
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/designs
	mkdir -p $(ECO_BUILD)
	cp -r rtl designs $(ECO_BUILD)/
	$(call ECO_PATCH,$(ECO_RTL_PATCH))
	@touch $@

# The bench patch is optional. Without it the copy holds the base bench.
$(ECO_BUILD)/tb.stamp: $(call hashed,$(ECO_TB_SOURCES) $(ECO_TB_PATCH)) $(HASHES)/$(ECO_BUILD)/tb.list
	@rm -f $@
	rm -rf $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/
	$(if $(ECO_TB_PATCH),$(call ECO_PATCH,$(ECO_TB_PATCH)))
	@touch $@

# checks on the patched copy, each with its own folder under build/eco
eco-lint: eco-rtl
	$(MAKE) --no-print-directory -C $(ECO_BUILD) -f tb/bench.mk BUILD=bench lint

eco-bench: eco-rtl
	$(MAKE) --no-print-directory -C $(ECO_BUILD) -f tb/bench.mk BUILD=bench bench

# The comparison script works on the tree it sits in, so it runs from a copy.
eco-loop-compare: eco-rtl
	mkdir -p $(ECO_BUILD)/scripts
	cp scripts/loop_compare.sh $(ECO_BUILD)/scripts/
	OUT=loop_compare bash $(ECO_BUILD)/scripts/loop_compare.sh
