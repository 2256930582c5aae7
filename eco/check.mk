FLOW_BUILD ?= build/flow
ECO1_BUILD ?= build/eco1/flow
ECO2_BUILD ?= build/eco2/flow
ECO_CHECK_DIR = build/eco_check
ECO_MAX_MOVED = 520

.PHONY: eco-check-selftest eco-check1 eco-check2

# ECO CHECK
# $(call eco_check,START_DEF,FINAL_DEF,FINAL_V) compares a final layout with the DEF of its start database and
# keeps the report beside the final layout's logs.
define eco_check
	mkdir -p $(dir $(2))logs
	python3 scripts/check_eco.py --start $(1) --final $(2) --netlist $(3) --max-moved $(ECO_MAX_MOVED) \
		> $(dir $(2))logs/eco_check.log 2>&1; \
		status=$$?; cat $(dir $(2))logs/eco_check.log; exit $$status
endef

eco-check1: $(FLOW_BUILD)/8_eco.odb $(ECO1_BUILD)/9_final.odb
	$(call eco_check,$(FLOW_BUILD)/8_eco.def,$(ECO1_BUILD)/9_final.def,$(ECO1_BUILD)/9_final.v)

eco-check2: $(ECO1_BUILD)/8_eco.odb $(ECO2_BUILD)/9_final.odb
	$(call eco_check,$(ECO1_BUILD)/8_eco.def,$(ECO2_BUILD)/9_final.def,$(ECO2_BUILD)/9_final.v)

# SELF-TEST
# Bad copies of the base layout (a shifted VDD strap, a leaf with nine sinks, a flop cut out of chain 0, 600 moved
# cells, a renamed clock buffer) must each fail, and the base against itself must pass. On the ECO revision a spare
# flop with tied clock and scan pins must pass, and one with its scan enable on a live net or open, or without the
# spare prefix, must fail.
eco-check-selftest: $(FLOW_BUILD)/8_eco.odb $(FLOW_BUILD)/9_final.odb $(ECO1_BUILD)/8_eco.odb $(ECO2_BUILD)/9_final.odb
	python3 tests/eco_check_bad.py --start $(FLOW_BUILD)/8_eco.def --final $(FLOW_BUILD)/9_final.def \
		--netlist $(FLOW_BUILD)/9_final.v --out $(ECO_CHECK_DIR) --max-moved $(ECO_MAX_MOVED) \
		--eco-start $(ECO1_BUILD)/8_eco.def --eco-final $(ECO2_BUILD)/9_final.def --eco-netlist $(ECO2_BUILD)/9_final.v

# JOINED SPARE FLOPS
# One spare flop of the fifth stepping's final layout joined as a metal fix would join it: clocked from its group's
# reserve leaf and stitched into the nearest link of its clock's chains. Joined badly, it is left off the chain,
# clocked by its tie, given a tied scan enable or a chain of the other clock, or left out of the frozen exceptions.
# The ECO check and the scan shift must pass the good copy and fail each bad one. The stepping must be built.
JOINED_SPARE_DIR ?= build/joined_spare

.PHONY: joined-spare-bad
joined-spare-bad:
	python3 tests/joined_spare_bad.py --def $(STEP5_FLOW)/9_final.def --netlist $(STEP5_FLOW)/9_final.v \
		--out $(JOINED_SPARE_DIR)

# OWN SIGN-OFF SCRIPTS ON THE CHANGED LAYOUTS
# The equivalence of the final netlist with the patched RTL, the clock report, the scan shift through every chain,
# the ECO check against the start and the four-state check of the patched RTL, each for one change; every part
# runs and the target fails if any did.
define eco_own
	status=0; \
	$(MAKE) --no-print-directory equiv-eco$(1) || status=1; \
	$(MAKE) --no-print-directory eco-clock$(1) || status=1; \
	scripts/scan_shift.sh build/eco$(1)/flow/9_final.v build/eco$(1)/flow/scan_shift || status=1; \
	$(MAKE) --no-print-directory eco-check$(1) || status=1; \
	scripts/xcheck.sh build/eco$(1)/src/rtl build/eco$(1)/xcheck || status=1; \
	exit $$status
endef

.PHONY: eco-own1 eco-own2 eco-clock1 eco-clock2

eco-clock1: export REGION_LEAF_LIMIT = 8
eco-clock1: $(ECO1_BUILD)/9_final.odb
	$(call clock_report,$(ECO1_BUILD))

eco-clock2: export REGION_LEAF_LIMIT = 8
eco-clock2: $(ECO2_BUILD)/9_final.odb
	$(call clock_report,$(ECO2_BUILD))

eco-own1: $(ECO1_BUILD)/9_final.odb eco1-src
	$(call eco_own,1)

eco-own2: $(ECO2_BUILD)/9_final.odb eco2-src
	$(call eco_own,2)

# PICTURES
# The routed ECO revision, and its cells that the base lacks beside the macros, for the run records.
.PHONY: eco-image
eco-image: $(ECO2_BUILD)/9_final.odb $(FLOW_BUILD)/8_eco.odb
	mkdir -p $(ECO2_BUILD)/images
	python3 scripts/eco_cells_def.py --start $(FLOW_BUILD)/8_eco.def --final $(ECO2_BUILD)/9_final.def \
		--out $(ECO2_BUILD)/images/eco_cells.def
	for def in $(ECO2_BUILD)/9_final.def $(ECO2_BUILD)/images/eco_cells.def; do \
		QT_QPA_PLATFORM=offscreen DEF=$$def IMAGE_DIR=$(ECO2_BUILD)/images \
			openroad -no_init -exit scripts/layout_image.tcl > $(ECO2_BUILD)/logs/image.log 2>&1 \
			|| { tail -5 $(ECO2_BUILD)/logs/image.log; exit 1; }; \
	done
	ls $(ECO2_BUILD)/images
