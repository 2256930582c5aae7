.PHONY: step5 step5-trial step5-measure step5-check-bad step5-clock step5-scan step5-check step5-xcheck step5-equiv step5-image step5-own

# FIFTH STEPPING
# The stepping is built from its patched RTL in build/step5/src/rtl by the base's stages in a folder of its own.
# REVISION=step5 selects its settings in flow/settings_step5.tcl: the smaller die with the keep-out at its released
# size, the macro column on the row and site grid, the released pin order, spares, reserve leaves and power recovery.
STEP5 = build/step5
STEP5_FLOW = build/step5/flow
STEP5_RTL = $(sort $(wildcard $(STEP5)/src/rtl/*.v))

# The copy's file list goes down unexpanded, so that the synthesis rule of flow/flow.mk, read before this file,
# finds the files when the copy is there.
STEP5_MAKE = REVISION=step5 $(MAKE) --no-print-directory FLOW_BUILD=$(STEP5_FLOW) \
	RTL_FILES='$$(sort $$(wildcard $(STEP5)/src/rtl/*.v))'

step5: step5-src
	$(STEP5_MAKE) $(STEP5_FLOW)/final/mdu.gds

# TRIALS
# A floorplan is judged at the route stage's global route, after spares, tree and repair, at the pinned placer seed
# and at seeds 2 and 3: make step5-trial SEED=2 gives build/step5/seed2/flow/7_global.odb.
STEP5_TRIAL = $(STEP5)/seed$(SEED)/flow

step5-trial: step5-src
	REVISION=step5 $(MAKE) --no-print-directory FLOW_BUILD=$(STEP5_TRIAL) STEP5_FLOW=$(STEP5_TRIAL) \
		RTL_FILES='$$(sort $$(wildcard $(STEP5)/src/rtl/*.v))' $(STEP5_TRIAL)/7_global.odb

# MEASUREMENTS
# The same measurements as the third stepping's, on the stepping's own trial and routed layout.
step5-measure: step5
	$(MAKE) --no-print-directory step5-trial SEED=1
	mkdir -p $(STEP5)/measure
	python3 scripts/measure_layout.py demand --wires-only --map $(STEP5)/measure/congestion.png \
		--def $(STEP5)/seed1/flow/7_global.def --guide $(STEP5)/seed1/flow/7_global.guide > $(STEP5)/measure/demand.rst
	python3 scripts/measure_layout.py wires --def $(STEP5_FLOW)/9_final.def > $(STEP5)/measure/wires.rst
	python3 scripts/measure_layout.py cells --def $(STEP5_FLOW)/9_final.def > $(STEP5)/measure/cells.rst
	ls $(STEP5)/measure

# The views and the own checks below build the stepping first.
ifneq ($(FLOW_BUILD),$(STEP5_FLOW))
$(STEP5_FLOW)/final/mdu.gds: step5 ;
endif

# STAGES OF ITS OWN
# The spare groups are placed on the placement and the tree is built on them. Settings and scripts that only the
# stepping reads are prerequisites here.
$(STEP5_FLOW)/1_floorplan.odb: $(call content,flow/settings_step5.tcl flow/pins_step3.txt)

$(STEP5_FLOW)/4_spare.odb: $(STEP5_FLOW)/4_place.odb \
		$(call content,flow/spare_cells.tcl $(FLOW_SCRIPTS) flow/settings_step5.tcl)
	SPARE_START=$< SPARE_STAGE=4_spare $(BACKEND_ENV) $(PNR_RUN) flow/spare_cells.tcl > $(LOGS)/4_spare.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/4_spare.log; rm -f $@; exit 1; }
	grep -h "^Spare" $(LOGS)/4_spare.log

$(STEP5_FLOW)/5_cts.odb: $(STEP5_FLOW)/4_spare.odb $(call content,flow/spare_leaves.tcl)

$(STEP5_FLOW)/8_eco.odb: $(call content,flow/eco_power.tcl flow/extract_fresh.tcl)

# The supply feed points follow the stepping's own TopMetal1 straps.
signoff/mdu_step5_power.toml: $(STEP5_FLOW)/final/mdu.gds $(call content,scripts/power_sources.py)
	python3 scripts/power_sources.py --def $(STEP5_FLOW)/9_final.def --out $@

# OWN CHECKS
# The clock report lists, for each spare group in the cost, tracker, decision and APB regions, the ungated leaf
# with free sinks beside it. The floorplan check runs on the final layout with the spare cells off the chains.
step5-clock: export SPARE_PREFIX = spare_
step5-clock: step5
	$(call clock_report,$(STEP5_FLOW))

step5-scan: step5
	scripts/scan_shift.sh $(STEP5_FLOW)/9_final.v $(STEP5_FLOW)/scan_shift spare_

step5-check: step5
	python3 scripts/check_floorplan.py --def $(STEP5_FLOW)/9_final.def --netlist $(STEP5_FLOW)/synth/mdu_synth.v \
		--settings flow/settings.tcl --settings flow/settings_step5.tcl --spares spare_ \
		> $(STEP5_FLOW)/logs/check_floorplan.log 2>&1; \
		status=$$?; cat $(STEP5_FLOW)/logs/check_floorplan.log; exit $$status

# The check on a bad input: the final layout with the rows below the keep-out stretched east to where a keep-out
# of a fifth of the die's width would start, as a floorplan that took the keep-out from shares would have them.
step5-check-bad: step5
	mkdir -p $(STEP5)/check_bad
	python3 scripts/stretch_rows.py --def $(STEP5_FLOW)/9_final.def --out $(STEP5)/check_bad/shares.def \
		--keepout-height 370.44
	if python3 scripts/check_floorplan.py --def $(STEP5)/check_bad/shares.def --netlist $(STEP5_FLOW)/synth/mdu_synth.v \
		--settings flow/settings.tcl --settings flow/settings_step5.tcl --spares spare_ > $(STEP5)/check_bad/check.log 2>&1; then \
		echo "FAIL the floorplan check passed rows in the keep-out"; exit 1; \
	fi
	grep -c "reaches into the keep-out" $(STEP5)/check_bad/check.log | sed 's/$$/ rows in the keep-out: the floorplan check fails as it should/'

step5-xcheck: step5-src
	scripts/xcheck.sh $(STEP5)/src/rtl $(STEP5)/xcheck

step5-equiv: step5
	$(EQUIV_RUN) $(STEP5_FLOW) $(LANES) --netlist $(STEP5_FLOW)/9_final.v --spares spare_ $(STEP5_RTL)

step5-image: step5
	mkdir -p $(STEP5_FLOW)/images
	QT_QPA_PLATFORM=offscreen DEF=$(STEP5_FLOW)/9_final.def IMAGE_DIR=$(STEP5_FLOW)/images \
		openroad -no_init -exit scripts/layout_image.tcl > $(STEP5_FLOW)/logs/image.log 2>&1 \
		|| { tail -5 $(STEP5_FLOW)/logs/image.log; exit 1; }
	ls $(STEP5_FLOW)/images

# The gate-enable check reads the fourth stepping's RTL, so the stepping runs it on its own copy.
step5-own: step5
	status=0; \
	$(MAKE) --no-print-directory step5-equiv || status=1; \
	$(MAKE) --no-print-directory step5-clock || status=1; \
	$(MAKE) --no-print-directory step5-scan || status=1; \
	$(MAKE) --no-print-directory step5-check || status=1; \
	$(MAKE) --no-print-directory step5-xcheck || status=1; \
	$(MAKE) --no-print-directory step5-image || status=1; \
	$(MAKE) --no-print-directory gate-enables CHECKS_RTL=$(STEP5)/src/rtl CHECKS_OUT=build/checks/step5 || status=1; \
	exit $$status
