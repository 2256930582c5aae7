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

.PHONY: FORCE help ci model-check bench xcheck signoff-function signoff record drc-extra views
FORCE:

include flow/flow.mk
include flow/backend.mk
include eco/check.mk

help:
	@echo "make ci            the landing checks (model, bench and mutants, four-state, flow to placement, equivalence, early sign-off)"
	@echo "make signoff       the whole flow to GDS, the sign-off run and the own sign-off scripts"
	@echo "make bench         every run of the top-level testbench"
	@echo "make place         synthesis, floorplan, scan, power grid and placement"
	@echo "make record        the whole sign-off run, writing its main figures to runs/signoff.csv"
	@echo "make views         hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC"
	@echo "make eco1, eco2    each functional change as an ECO on the routed layout before it, to GDS"
	@echo "make equiv-eco1    equivalence of change 1's final netlist with its RTL (equiv-eco2 for change 2)"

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

# SIGN-OFF
# The sign-off run judges the layout, and the own scripts cover what it does not measure. Every part runs even
# when an earlier one fails, and the target fails if any did.
signoff: gds views signoff/mdu_power.toml
	status=0; \
	signoff run -j 8 signoff/mdu.toml || status=1; \
	$(MAKE) clock || status=1; \
	$(MAKE) scan || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# After a change that moves the main figures, a run of its own writes them to runs/signoff.csv, which is committed;
# every other run, CI's included, compares its figures with that file. CI may not record.
record: gds views signoff/mdu_power.toml
	signoff run -j 8 --record signoff/mdu.toml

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
