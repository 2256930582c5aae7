.PHONY: power-breakdown

# POWER BREAKDOWN
# Splits the workload power of one sign-off run by group, register bank, clock subtree and SRAM function, with
# each bank's enable duty measured on the RTL copy that the run's netlist was built from.
POWER_RUN ?= build/signoff/mdu_eco3
POWER_NETLIST ?= build/eco3/flow/9_final.v
POWER_SRC ?= build/eco2/src
POWER_OUT ?= build/power/$(notdir $(patsubst %/,%,$(POWER_RUN)))

power-breakdown:
	mkdir -p $(POWER_OUT)
	python3 scripts/enable_duty.py --src $(POWER_SRC) --out $(POWER_OUT)/duty \
		--rst $(POWER_OUT)/duty.rst --csv $(POWER_OUT)/duty.csv
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
		--meta $(POWER_SRC)/tests/cases/workload.meta.hex --duty $(POWER_OUT)/duty.csv \
		--out $(POWER_OUT)/breakdown.rst --csv $(POWER_OUT)/breakdown.csv
