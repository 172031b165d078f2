# mutants of the copy hold in the patched ring node, each caught by the runs hold and hold_resets
.PHONY: eco-hold-mutants
eco-hold-mutants: eco-sources
	bash $(SIM_ROOT)/tests/eco/hold_mutants.sh
