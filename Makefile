# Everything is built under build/, which is best a link to a cache folder outside the checkout.
SHELL = /bin/bash
.DEFAULT_GOAL = help

# CONTENT STAMPS
# A stage depends on the checksums of its source files, and a checksum file is rewritten only when the content
# changes, so a stage is redone after an edit and not after a fresh checkout or a touch.
CONTENT = build/content
content = $(patsubst %,$(CONTENT)/%.sum,$(1))

$(CONTENT)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE help ci model-check bench xcheck signoff-function signoff-function-eco signoff record drc-extra views
FORCE:

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include flow/eco.mk
include eco/check.mk
include flow/spare.mk
include flow/metal.mk
include flow/step3.mk
include scripts/power.mk

help:
	@echo "make ci            the landing checks (model, bench and mutants, four-state, flow to placement, equivalence, early sign-off)"
	@echo "make signoff       every layout to GDS, the sign-off runs of the base, change 1, the ECO revision, the spare stage, the metal fix and the third stepping, and the own scripts"
	@echo "make bench         every run of the top-level testbench"
	@echo "make place         synthesis, floorplan, scan, power grid and placement"
	@echo "make eco1, eco2    the late changes as scripts on the routed database, each to GDS"
	@echo "make spare, eco3   the second stepping's spare cells, and its revision field as a metal-only change"
	@echo "make step3         the third stepping (release 1.2) from its patched RTL to GDS in build/step3/flow"
	@echo "make record        the six sign-off runs, writing their main figures to runs/signoff.csv"
	@echo "make views         hand-off views of the base, the ECO revision, the metal fix and the third stepping: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make power-breakdown  power by group, register bank, clock subtree and SRAM function of one sign-off run"

ci:
	scripts/ci.sh

# MODEL AND BENCH
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench:
	scripts/run_bench.sh

xcheck:
	scripts/xcheck.sh

signoff-function:
	signoff run signoff/mdu.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# The patched sources of each change: their patches apply and their bench passes.
signoff-function-eco: eco1-src eco2-src eco3-src step3-src
	status=0; \
	signoff run signoff/mdu_eco1.toml --only lock,design,bench --out build/signoff/function_eco1 || status=1; \
	signoff run signoff/mdu_eco2.toml --only lock,design,bench --out build/signoff/function_eco2 || status=1; \
	signoff run signoff/mdu_eco3.toml --only lock,design,bench --out build/signoff/function_eco3 || status=1; \
	signoff run signoff/mdu_step3.toml --only lock,design,bench --out build/signoff/function_step3 || status=1; \
	exit $$status

# SIGN-OFF
# The sign-off runs judge the base, the database that change 1 leaves, the ECO revision (both changes), the spare
# stage, the metal fix and the third stepping, one at a time, and the own scripts cover what they do not measure.
# Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CONFIGS = signoff/mdu.toml signoff/mdu_eco1.toml signoff/mdu_eco2.toml signoff/mdu_spare.toml signoff/mdu_eco3.toml \
	signoff/mdu_step3.toml
SIGNOFF_INPUTS = gds eco1 eco2 spare eco3 step3 eco1-src eco2-src eco3-src step3-src build/eco3/synth/mdu_synth.v views \
	signoff/mdu_power.toml

signoff: $(SIGNOFF_INPUTS)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run -j 8 $$config || status=1; \
	done; \
	$(MAKE) clock || status=1; \
	$(MAKE) scan || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eco-own1 || status=1; \
	$(MAKE) eco-own2 || status=1; \
	$(MAKE) eco-own-spare || status=1; \
	$(MAKE) eco-own3 || status=1; \
	$(MAKE) step3-own || status=1; \
	exit $$status

# After a change that moves the main figures, a run of its own writes them to runs/signoff.csv, which is committed;
# every other run, CI's included, compares its figures with that file. CI may not record.
record: $(SIGNOFF_INPUTS)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run -j 8 --record $$config || status=1; \
	done; \
	exit $$status

# Views of the base layout in build/flow/views, of the release 1.0 ECO revision in build/eco2/flow/views, of the
# second stepping from release 1.1, the metal fix, in build/eco3/flow/views and of the third stepping in
# build/step3/flow/views.
views: gds eco2 eco3 step3
	$(MAKE) layout-views
	$(MAKE) layout-views VIEWS_FROM=build/eco2/flow
	$(MAKE) layout-views VIEWS_FROM=build/eco3/flow
	$(MAKE) layout-views VIEWS_FROM=build/step3/flow

# The kit's extra DRC rules, which the whole run leaves out at this size, in a run of their own on a copy of the
# configuration that differs only in that switch.
drc-extra: gds
	mkdir -p build/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/mdu.toml > build/signoff/mdu_extra.toml
	grep -q "^extra_rules = true" build/signoff/mdu_extra.toml
	signoff run build/signoff/mdu_extra.toml --only drc --out build/signoff/drc_extra

# The supply feed points follow the final layout's TopMetal1 straps.
signoff/mdu_power.toml: $(FLOW_BUILD)/9_final.odb $(call content,scripts/power_sources.py)
	python3 scripts/power_sources.py --def $(FLOW_BUILD)/9_final.def --out $@
