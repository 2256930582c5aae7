# Everything is built under build/, which is best a link to a cache folder outside the checkout.
SHELL = /bin/bash
.DEFAULT_GOAL = help

# CONTENT STAMPS
# A stage depends on the checksums of its source files, and a checksum file is rewritten only when the content
# changes, so a stage is redone after an edit and not after a fresh checkout or a touch.
CONTENT = build/content
content = $(patsubst %,$(CONTENT)/%.sum,$(1))

# Several makes may check one stamp at once while the sign-off parts run side by side, so each writes a file of its
# own and renames it into place.
$(CONTENT)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; fi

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
include flow/step4.mk
include flow/step5.mk
include flow/step6.mk
include flow/eco4.mk
include flow/eco4_measure.mk
include scripts/power.mk
include scripts/test_power.mk
include scripts/timing.mk
include checks/checks.mk
include scripts/grade.mk

help:
	@echo "make ci            the landing checks (model, bench and mutants, four-state, flow to placement, equivalence, early sign-off)"
	@echo "make signoff       every layout to GDS, the sign-off runs of the base, change 1, the ECO revision, the spare stage, the metal fix, the third, fourth and fifth steppings, change 4 and the sixth stepping, the own scripts and the stuck-at grades, side by side"
	@echo "make bench         every run of the top-level testbench"
	@echo "make place         synthesis, floorplan, scan, power grid and placement"
	@echo "make eco1, eco2    the late changes as scripts on the routed database, each to GDS"
	@echo "make spare, eco3   the second stepping's spare cells, and its revision field as a metal-only change"
	@echo "make step3         the third stepping (release 1.2) from its patched RTL to GDS in build/step3/flow"
	@echo "make step4         the fourth stepping (release 1.3, 160 MHz) from its patched RTL to GDS in build/step4/flow"
	@echo "make step5         the fifth stepping (release 1.4, 10% smaller die) from its patched RTL to GDS in build/step5/flow"
	@echo "make eco4          change 4 (release 1.5, frame_only) as a metal-only fix on the fifth stepping, to GDS in build/eco4/flow"
	@echo "make step6         the sixth stepping (release 1.6, memory test) from its patched RTL to GDS in build/step6/flow"
	@echo "make grade-step5, grade-step6   stuck-at grade of a stepping's final netlist with its chain simulation; grade-bad its bad inputs"
	@echo "make test-power LAYOUT=build/step6/flow OUT=...   the memory test's power and static drop"
	@echo "make step6-crossing-hold   hold between clk and pclk in the test modes on the sixth stepping's sign-off run"
	@echo "make eco4-measure  the measure-first table of change 4: spare groups, free sinks, new nets and the demand above the column"
	@echo "make step3-trial, step5-trial, step6-trial SEED=N   a stepping at placer seed N up to the route stage's global route"
	@echo "make step3-measure, step5-measure   routing demand, congestion map, wire length by class and cell area by kind"
	@echo "make record        the ten sign-off runs, writing their main figures to runs/signoff.csv"
	@echo "make views         hand-off views of the base, the ECO revision, the metal fix, the third, fourth, fifth and sixth steppings and change 4: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make power-breakdown  power by group, register bank, clock subtree and SRAM function of one sign-off run"
	@echo "make step3-timing-160  the third stepping's layout timed at 160 MHz, failing paths by unit and cause"
	@echo "make gate-enables, lanes-check, checks-bad  own checks of the fourth stepping's RTL and their bad inputs"
	@echo "make bench-faults  the one-line faults of checks/bench_faults.txt in the base and every revision, each shown by its bench run; bench-faults-bad its bad input"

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

# The patched sources of each change: their patches apply and their bench passes. The eight runs go side by side,
# about two cores each, so that CI keeps its time; each log is printed once all have ended.
FUNCTION_ECO = eco1 eco2 eco3 step3 step4 step5 eco4 step6

signoff-function-eco: eco1-src eco2-src eco3-src step3-src step4-src step5-src eco4-src step6-src
	mkdir -p build/signoff
	pids=""; \
	for name in $(FUNCTION_ECO); do \
		signoff run signoff/mdu_$$name.toml --only lock,design,bench --out build/signoff/function_$$name \
			> build/signoff/function_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(FUNCTION_ECO); do cat build/signoff/function_$$name.log; done; \
	exit $$status

# SIGN-OFF
# The sign-off runs judge the base, the database that change 1 leaves, the ECO revision (both changes), the spare
# stage, the metal fix and the third, fourth and fifth steppings, and the own scripts cover what they do not measure.
SIGNOFF_CONFIGS = signoff/mdu.toml signoff/mdu_eco1.toml signoff/mdu_eco2.toml signoff/mdu_spare.toml signoff/mdu_eco3.toml \
	signoff/mdu_step3.toml signoff/mdu_step4.toml signoff/mdu_step5.toml signoff/mdu_eco4.toml signoff/mdu_step6.toml
SIGNOFF_INPUTS = gds eco1 eco2 spare eco3 step3 step4 step5 eco4 step6 eco1-src eco2-src eco3-src step3-src step4-src \
	step5-src eco4-src step6-src build/eco3/synth/mdu_synth.v views signoff/mdu_power.toml signoff/mdu_step5_power.toml

# PARTS SIDE BY SIDE
# Each part is NAME THREADS AFTER COMMAND. A part starts once the parts it comes after have passed, and when its
# threads fit in the budget, in the order given; narrower parts behind a waiting one fill the threads that it
# leaves free (scripts/run_parts.py); one after a failed part fails without running. Every other part
# runs whatever failed, the target fails if any part did, and build/signoff/parts keeps each part's log and a
# summary with the elapsed time. Flow stages pin 4 threads and each sign-off run takes 8, so two runs or four
# stages fill the budget. The three layout chains (base to metal fix, third and fourth stepping) build side by
# side, and a layout's sign-off run, views and own scripts start as soon as it is built. The fifth stepping's
# layout builds beside them, and change 4 on it follows, and so does the sixth stepping's. The stuck-at grades come
# after the fifth and sixth steppings' layouts, one at a time since they share the grader's build, and the memory
# test's power after the sixth stepping's sign-off run, whose workload power it reads.
# The parts call make by name, not as $(MAKE), so that make -n signoff prints the plan and runs nothing. Two parts
# never write the same file: each layout, view folder, own script and sign-off run has a folder of its own, and
# every make of a part finds the layouts that it reads built already.
SIGNOFF_THREADS = 15
PART_MAKE = make --no-print-directory
SIGNOFF_PARTS = \
	'layout-base 4 - $(PART_MAKE) gds' \
	'layout-eco1 4 layout-base $(PART_MAKE) eco1-src eco1' \
	'layout-eco2 4 layout-eco1 $(PART_MAKE) eco2-src eco2' \
	'layout-spare 4 layout-eco2 $(PART_MAKE) spare' \
	'layout-eco3 4 layout-spare $(PART_MAKE) eco3-src eco3 build/eco3/synth/mdu_synth.v' \
	'layout-step3 4 - $(PART_MAKE) step3' \
	'layout-step4 4 - $(PART_MAKE) step4' \
	'layout-step5 4 - $(PART_MAKE) step5' \
	'layout-eco4 4 layout-step5 $(PART_MAKE) eco4' \
	'layout-step6 4 - $(PART_MAKE) step6' \
	'power-feed 1 layout-base $(PART_MAKE) signoff/mdu_power.toml' \
	'power-feed-step5 1 layout-step5 $(PART_MAKE) signoff/mdu_step5_power.toml' \
	'signoff-base 8 layout-base,power-feed signoff run -j 8 signoff/mdu.toml' \
	'signoff-eco1 8 layout-eco1,power-feed signoff run -j 8 signoff/mdu_eco1.toml' \
	'signoff-eco2 8 layout-eco2,power-feed signoff run -j 8 signoff/mdu_eco2.toml' \
	'signoff-spare 8 layout-spare,power-feed signoff run -j 8 signoff/mdu_spare.toml' \
	'signoff-eco3 8 layout-eco3,power-feed signoff run -j 8 signoff/mdu_eco3.toml' \
	'signoff-step3 8 layout-step3,power-feed signoff run -j 8 signoff/mdu_step3.toml' \
	'signoff-step4 8 layout-step4,power-feed signoff run -j 8 signoff/mdu_step4.toml' \
	'signoff-step5 8 layout-step5,power-feed-step5 signoff run -j 8 signoff/mdu_step5.toml' \
	'signoff-eco4 8 layout-eco4,power-feed-step5 signoff run -j 8 signoff/mdu_eco4.toml' \
	'signoff-step6 8 layout-step6,power-feed-step5 signoff run -j 8 signoff/mdu_step6.toml' \
	'views-base 4 layout-base $(PART_MAKE) layout-views' \
	'views-eco2 4 layout-eco2 $(PART_MAKE) layout-views VIEWS_FROM=build/eco2/flow' \
	'views-eco3 4 layout-eco3 $(PART_MAKE) layout-views VIEWS_FROM=build/eco3/flow' \
	'views-step3 4 layout-step3 $(PART_MAKE) layout-views VIEWS_FROM=build/step3/flow' \
	'views-step4 4 layout-step4 $(PART_MAKE) layout-views VIEWS_FROM=build/step4/flow' \
	'views-step5 4 layout-step5 $(PART_MAKE) layout-views VIEWS_FROM=build/step5/flow' \
	'views-eco4 4 layout-eco4 $(PART_MAKE) layout-views VIEWS_FROM=build/eco4/flow' \
	'views-step6 4 layout-step6 $(PART_MAKE) layout-views VIEWS_FROM=build/step6/flow' \
	'clock 1 layout-base $(PART_MAKE) clock' \
	'scan 4 layout-base $(PART_MAKE) scan' \
	'check 1 layout-base $(PART_MAKE) check' \
	'xcheck 1 - $(PART_MAKE) xcheck' \
	'eco-own1 4 layout-eco1 $(PART_MAKE) eco-own1' \
	'eco-own2 4 layout-eco2 $(PART_MAKE) eco-own2' \
	'eco-own-spare 4 layout-spare $(PART_MAKE) eco-own-spare' \
	'eco-own3 4 layout-eco3 $(PART_MAKE) eco-own3' \
	'step3-own 4 layout-step3 $(PART_MAKE) step3-own' \
	'step4-own 4 layout-step4 $(PART_MAKE) step4-own' \
	'step5-own 4 layout-step5 $(PART_MAKE) step5-own' \
	'eco4-own 4 layout-eco4 $(PART_MAKE) eco4-own' \
	'step6-own 4 layout-step6 $(PART_MAKE) step6-own' \
	'grade-step5 8 layout-step5 $(PART_MAKE) grade-step5' \
	'grade-step6 8 layout-step6,grade-step5 $(PART_MAKE) grade-step6' \
	'grade-bad 8 grade-step6 $(PART_MAKE) grade-bad' \
	'test-power-step6 4 signoff-step6 $(PART_MAKE) test-power LAYOUT=build/step6/flow OUT=build/test_power/step6' \
	'step6-crossing-hold 2 signoff-step6 $(PART_MAKE) step6-crossing-hold step6-crossing-hold-bad' \
	'test-power-bad 4 signoff-step5 $(PART_MAKE) test-power-bad'

signoff:
	python3 scripts/run_parts.py --threads $(SIGNOFF_THREADS) --logs build/signoff/parts $(SIGNOFF_PARTS)

# After a change that moves the main figures, a run of its own writes them to runs/signoff.csv, which is committed;
# every other run, CI's included, compares its figures with that file. CI may not record.
record: $(SIGNOFF_INPUTS)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run -j 8 --record $$config || status=1; \
	done; \
	exit $$status

# Views of the base layout in build/flow/views, of the release 1.0 ECO revision in build/eco2/flow/views, of the
# second stepping from release 1.1, the metal fix, in build/eco3/flow/views, of the third stepping in
# build/step3/flow/views, of the fourth in build/step4/flow/views, of the fifth in build/step5/flow/views, of
# change 4 in build/eco4/flow/views and of the sixth stepping in build/step6/flow/views.
views: gds eco2 eco3 step3 step4 step5 eco4 step6
	$(MAKE) layout-views
	$(MAKE) layout-views VIEWS_FROM=build/eco2/flow
	$(MAKE) layout-views VIEWS_FROM=build/eco3/flow
	$(MAKE) layout-views VIEWS_FROM=build/step3/flow
	$(MAKE) layout-views VIEWS_FROM=build/step4/flow
	$(MAKE) layout-views VIEWS_FROM=build/step5/flow
	$(MAKE) layout-views VIEWS_FROM=build/eco4/flow
	$(MAKE) layout-views VIEWS_FROM=build/step6/flow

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
