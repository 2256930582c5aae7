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

help:
	@echo "make ci            the landing checks (model, bench and mutants, four-state, flow to placement, equivalence, early sign-off)"
	@echo "make signoff       both revisions to GDS, the sign-off runs of the base, change 1 and the ECO revision, and the own scripts"
	@echo "make bench         every run of the top-level testbench"
	@echo "make place         synthesis, floorplan, scan, power grid and placement"
	@echo "make eco1, eco2    the late changes as scripts on the routed database, each to GDS"
	@echo "make record        the three sign-off runs, writing their main figures to runs/signoff.csv"
	@echo "make views         hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC"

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
signoff-function-eco: eco1-src eco2-src
	status=0; \
	signoff run signoff/mdu_eco1.toml --only lock,design,bench --out build/signoff/function_eco1 || status=1; \
	signoff run signoff/mdu_eco2.toml --only lock,design,bench --out build/signoff/function_eco2 || status=1; \
	exit $$status

# SIGN-OFF
# The sign-off runs judge the base, the database that change 1 leaves and the ECO revision (both changes), one at a
# time, and the own scripts cover what they do not measure. Every part runs even when an earlier one fails, and the
# target fails if any did.
SIGNOFF_CONFIGS = signoff/mdu.toml signoff/mdu_eco1.toml signoff/mdu_eco2.toml

signoff: gds eco1 eco2 eco1-src eco2-src views signoff/mdu_power.toml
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
	exit $$status

# After a change that moves the main figures, a run of its own writes them to runs/signoff.csv, which is committed;
# every other run, CI's included, compares its figures with that file. CI may not record.
record: gds eco1 eco2 eco1-src eco2-src views signoff/mdu_power.toml
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run -j 8 --record $$config || status=1; \
	done; \
	exit $$status

# Views of the base layout in build/flow/views and of the ECO revision in build/eco2/flow/views.
views: gds eco2
	$(MAKE) layout-views
	$(MAKE) layout-views VIEWS_FROM=build/eco2/flow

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
