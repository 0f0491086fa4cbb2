# Hand-off views of both revisions, collected from their final databases
#
# build/handoff/REVISION/LEVEL holds the GDS (the top with the banks' stream
# merged), the final netlist, the parasitics, the SDC of each mode (func, shift
# and scan_enable) and, for the bank, its abstract (LEF and Liberty at SS, TT
# and FF). The kit's extraction rules have one corner, so one SPEF serves
# every corner and is given under each corner's name.

HANDOFF := build/handoff

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco
	@find $(HANDOFF) -type f | sort | sed 's#^#handoff: #'

# $(1) revision, $(2) bank build folder, $(3) top build folder
define handoff_revision
handoff-$(1): $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/rru_bank.lef \
	    $(foreach corner,ss tt ff,$(2)/rru_bank_$(corner).lib) $(3)/6_final.gds $(3)/6_final.v $(3)/6_final.spef
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/rru_bank $(HANDOFF)/$(1)/rru_top
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/rru_bank/rru_bank.gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/rru_bank/rru_bank.v
	cp $(2)/rru_bank.lef $(HANDOFF)/$(1)/rru_bank/rru_bank.lef
	cp $(foreach corner,ss tt ff,$(2)/rru_bank_$(corner).lib) $(HANDOFF)/$(1)/rru_bank/
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/rru_top/rru_top.gds
	cp $(3)/6_final.v $(HANDOFF)/$(1)/rru_top/rru_top.v
	for level in rru_bank rru_top; do \
	  for corner in ss tt ff; do \
	    cp $$$$( [ $$$$level = rru_bank ] && echo $(2) || echo $(3) )/6_final.spef $(HANDOFF)/$(1)/$$$$level/$$$$level.$$$$corner.spef; \
	  done; \
	  for mode in func shift scan_enable; do cp constraints/$$$${level}_$$$$mode.sdc $(HANDOFF)/$(1)/$$$$level/; done; \
	done
endef

$(eval $(call handoff_revision,base,$(BANK_BUILD),$(TOP_BUILD)))
$(eval $(call handoff_revision,eco,$(ECO_BANK_BUILD),$(ECO_TOP_BUILD)))
