.PHONY: step6 step6-trial step6-measure step6-check-bad step6-clock step6-scan step6-check step6-xcheck step6-equiv \
	step6-image step6-test-image step6-own step6-crossing-hold step6-crossing-hold-bad

# SIXTH STEPPING
# The stepping is built from its patched RTL in build/step6/src/rtl by the base's stages in a folder of its own.
# REVISION=step6 selects its settings in flow/settings_step6.tcl: the fifth stepping's die, keep-out, column, grid
# and tree, the hint pins beside each other, spares on the 150 um grid with tie-high resets, the memory test's
# placement and the rule for tight gate enables.
STEP6 = build/step6
STEP6_FLOW = build/step6/flow
STEP6_RTL = $(sort $(wildcard $(STEP6)/src/rtl/*.v))

STEP6_MAKE = REVISION=step6 $(MAKE) --no-print-directory FLOW_BUILD=$(STEP6_FLOW) \
	RTL_FILES='$$(sort $$(wildcard $(STEP6)/src/rtl/*.v))'

# The route stage's global route leaves 27 tracks of overflow at the pinned seed, beside the grid's via columns in
# the channels (run r35). The layout goes on to detailed routing with that much, and the router's violation count
# judges it.
STEP6_OVERFLOW_LIMIT = 27

step6: step6-src
	ROUTE_OVERFLOW_LIMIT=$(STEP6_OVERFLOW_LIMIT) $(STEP6_MAKE) $(STEP6_FLOW)/final/mdu.gds

# TRIALS
# make step6-trial SEED=2 runs the stepping at placer seed 2 up to the route stage's global route, in
# build/step6/seed2/flow.
STEP6_TRIAL = $(STEP6)/seed$(SEED)/flow

step6-trial: step6-src
	REVISION=step6 $(MAKE) --no-print-directory FLOW_BUILD=$(STEP6_TRIAL) STEP6_FLOW=$(STEP6_TRIAL) \
		RTL_FILES='$$(sort $$(wildcard $(STEP6)/src/rtl/*.v))' $(STEP6_TRIAL)/7_global.odb

# MEASUREMENTS
step6-measure: step6
	$(MAKE) --no-print-directory step6-trial SEED=1
	mkdir -p $(STEP6)/measure
	python3 scripts/measure_layout.py demand --wires-only --map $(STEP6)/measure/congestion.png \
		--def $(STEP6)/seed1/flow/7_global.def --guide $(STEP6)/seed1/flow/7_global.guide > $(STEP6)/measure/demand.rst
	python3 scripts/measure_layout.py wires --def $(STEP6_FLOW)/9_final.def > $(STEP6)/measure/wires.rst
	python3 scripts/measure_layout.py cells --def $(STEP6_FLOW)/9_final.def > $(STEP6)/measure/cells.rst
	ls $(STEP6)/measure

ifneq ($(FLOW_BUILD),$(STEP6_FLOW))
$(STEP6_FLOW)/final/mdu.gds: step6 ;
endif

# The stepping's test modes time the paths between clk and pclk, which the tester pulses together, for hold too.
# Its views and clock report resolve those constraints (make layout-views VIEWS_FROM=build/step6/flow).
STEP6_TEST_SDC_PREFIX = constraints/mdu_step6_
ifeq ($(VIEWS_FROM),$(STEP6_FLOW))
VIEWS_FUNC_SDC = $(FUNC_SDC)
TEST_SDC_PREFIX = $(STEP6_TEST_SDC_PREFIX)
endif

# STAGES OF ITS OWN
$(STEP6_FLOW)/1_floorplan.odb: $(call content,flow/settings_step6.tcl flow/pins_step6.txt)

$(STEP6_FLOW)/4_spare.odb: $(STEP6_FLOW)/4_place.odb \
		$(call content,flow/spare_cells.tcl $(FLOW_SCRIPTS) flow/settings_step6.tcl)
	SPARE_START=$< SPARE_STAGE=4_spare $(BACKEND_ENV) $(PNR_RUN) flow/spare_cells.tcl > $(LOGS)/4_spare.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/4_spare.log; rm -f $@; exit 1; }
	grep -h "^Spare" $(LOGS)/4_spare.log

$(STEP6_FLOW)/5_cts.odb: $(STEP6_FLOW)/4_spare.odb $(call content,flow/spare_leaves.tcl)

$(STEP6_FLOW)/8_eco.odb: $(call content,flow/eco_power.tcl flow/extract_fresh.tcl)

# OWN CHECKS
step6-clock: export SPARE_PREFIX = spare_
step6-clock: TEST_SDC_PREFIX = $(STEP6_TEST_SDC_PREFIX)
step6-clock: step6
	$(call clock_report,$(STEP6_FLOW),$(FUNC_SDC))

step6-scan: step6
	scripts/scan_shift.sh $(STEP6_FLOW)/9_final.v $(STEP6_FLOW)/scan_shift spare_

step6-check: step6
	python3 scripts/check_floorplan.py --def $(STEP6_FLOW)/9_final.def --netlist $(STEP6_FLOW)/synth/mdu_synth.v \
		--settings flow/settings.tcl --settings flow/settings_step6.tcl --spares spare_ \
		> $(STEP6_FLOW)/logs/check_floorplan.log 2>&1; \
		status=$$?; cat $(STEP6_FLOW)/logs/check_floorplan.log; exit $$status

# The check on two bad inputs: the final layout with the rows below the keep-out stretched east to where a keep-out
# of a fifth of the die's width would start, and the final layout with the first spare flop's reset pin moved back
# to its group's tie-low.
STEP6_BAD_CHECK = python3 scripts/check_floorplan.py --netlist $(STEP6_FLOW)/synth/mdu_synth.v \
	--settings flow/settings.tcl --settings flow/settings_step6.tcl --spares spare_ --def

step6-check-bad: step6
	mkdir -p $(STEP6)/check_bad
	python3 scripts/stretch_rows.py --def $(STEP6_FLOW)/9_final.def --out $(STEP6)/check_bad/shares.def \
		--keepout-height 370.44
	if $(STEP6_BAD_CHECK) $(STEP6)/check_bad/shares.def > $(STEP6)/check_bad/shares.log 2>&1; then \
		echo "FAIL the floorplan check passed rows in the keep-out"; exit 1; \
	fi
	grep -c "reaches into the keep-out" $(STEP6)/check_bad/shares.log \
		| sed 's/$$/ rows in the keep-out: the floorplan check fails as it should/'
	sed -e '/^ *- spare_g00_high /s/ ( spare_g00_flop RESET_B )//' \
		-e '/^ *- spare_g00_low_2 /s/$$/ ( spare_g00_flop RESET_B )/' \
		$(STEP6_FLOW)/9_final.def > $(STEP6)/check_bad/reset_low.def
	! cmp -s $(STEP6_FLOW)/9_final.def $(STEP6)/check_bad/reset_low.def \
		|| { echo "FAIL the reset pin was not moved"; exit 1; }
	if $(STEP6_BAD_CHECK) $(STEP6)/check_bad/reset_low.def > $(STEP6)/check_bad/reset_low.log 2>&1; then \
		echo "FAIL the floorplan check passed a spare flop held in reset"; exit 1; \
	fi
	grep "spare_g00_flop has RESET_B" $(STEP6)/check_bad/reset_low.log

step6-xcheck: step6-src
	scripts/xcheck.sh $(STEP6)/src/rtl $(STEP6)/xcheck

step6-equiv: step6
	$(EQUIV_RUN) $(STEP6_FLOW) $(LANES) --netlist $(STEP6_FLOW)/9_final.v --spares spare_ $(STEP6_RTL)

# STEP6_IMAGE_DEF draws another layout of the stepping, such as a trial's global route.
STEP6_IMAGE_DEF = $(STEP6_FLOW)/9_final.def

step6-image: $(if $(filter $(STEP6_FLOW)/9_final.def,$(STEP6_IMAGE_DEF)),step6)
	mkdir -p $(STEP6_FLOW)/images $(STEP6_FLOW)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(STEP6_IMAGE_DEF) IMAGE_DIR=$(STEP6_FLOW)/images \
		openroad -no_init -exit scripts/layout_image.tcl > $(STEP6_FLOW)/logs/image.log 2>&1 \
		|| { tail -5 $(STEP6_FLOW)/logs/image.log; exit 1; }
	ls $(STEP6_FLOW)/images

step6-own: step6
	status=0; \
	$(MAKE) --no-print-directory step6-equiv || status=1; \
	$(MAKE) --no-print-directory step6-clock || status=1; \
	$(MAKE) --no-print-directory step6-mbist-faults || status=1; \
	$(MAKE) --no-print-directory step6-mbist-faults-netlist || status=1; \
	$(MAKE) --no-print-directory step6-scan || status=1; \
	$(MAKE) --no-print-directory step6-check || status=1; \
	$(MAKE) --no-print-directory step6-xcheck || status=1; \
	$(MAKE) --no-print-directory step6-image || status=1; \
	$(MAKE) --no-print-directory gate-enables CHECKS_RTL=$(STEP6)/src/rtl CHECKS_OUT=build/checks/step6 || status=1; \
	exit $$status

# PATHS BETWEEN THE CLOCKS IN THE TEST MODES
# Hold between clk and pclk in shift and capture on the sign-off run's layout and parasitics, a report beside the
# run's slack check. With the released test constraints these paths are not timed, and the report fails.
STEP6_SIGNOFF = build/signoff/mdu_step6
crossing_hold = mkdir -p $(STEP6)/crossing_hold; \
	for mode in shift capture; do for corner in slow fast; do \
		RUN=$(STEP6_SIGNOFF) MODE=$$mode CORNER=$$corner SDC=$(1)$$mode.sdc openroad -no_init -exit \
			scripts/crossing_hold.tcl > $(STEP6)/crossing_hold/$(2)_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep -h "^Crossing hold" $(STEP6)/crossing_hold/$(2)_$${mode}_$$corner.log \
			|| echo "Crossing hold $$mode $$corner: no report"; \
	done; done; [ -z "$$failed" ]

step6-crossing-hold:
	$(call crossing_hold,$(STEP6_TEST_SDC_PREFIX),step6)

step6-crossing-hold-bad:
	if $(call crossing_hold,constraints/mdu_,released); then \
		echo "FAIL the report passed constraints that leave the crossings out"; exit 1; \
	fi
	echo "the report fails on constraints that leave the crossings out, as it should"

# The memory test's cells over the die: the controller, each macro's stage with its compare, and the MBIST
# register with the APB side's request flag.
step6-test-image: step6
	mkdir -p $(STEP6_FLOW)/images
	$(PYTHON_EXE) scripts/marked_image.py --def $(STEP6_FLOW)/9_final.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--mark 'controller=u_memory_test.*' --mark 'stages=u_search.*_test.*' --mark 'register=u_apb.mbist*' \
		--out $(STEP6_FLOW)/images/memory_test.png
