# Formal check of the ECO revision's error-seen read, under build/eco_formal:
#   make eco-formal            the check on the patched copy in build/eco
#   make eco-formal-selftest   the check on the base RTL and on a bad ingress

ECO_FORMAL_BUILD := build/eco_formal

.PHONY: eco-formal eco-formal-selftest

eco-formal: eco-rtl
	bash formal/eco_formal.sh $(ECO_BUILD)/rtl $(ECO_BUILD)/tb/cells/ICGx1_ASAP7_75t_R.sv $(ECO_FORMAL_BUILD)/eco

eco-formal-selftest: eco-rtl
	bash formal/eco_formal_selftest.sh $(ECO_BUILD) $(ECO_FORMAL_BUILD)/selftest
