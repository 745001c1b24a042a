RESET_X_NETLIST ?= build/synth/terryn_spp.v

.PHONY: reset-x-rtl reset-x-netlist

reset-x-rtl:
	scripts/reset_x.sh rtl

reset-x-netlist:
	scripts/reset_x.sh netlist $(RESET_X_NETLIST)
