.PHONY: eco4 equiv-eco4 eco4-clock eco4-scan eco4-check eco4-layers eco4-xcheck eco4-image eco4-own eco4-paths

# CHANGE 4 ON THE FIFTH STEPPING
# Frame-only prediction rewires spare cells of the fifth stepping's final database, fill included, and only the
# nets that it touches are routed again. The stages read the fifth stepping's settings.
ECO4 = build/eco4
ECO4_FLOW = build/eco4/flow

eco4: step5 eco4-src
	$(MAKE) --no-print-directory $(ECO4_FLOW)/final/mdu.gds $(ECO4)/synth/mdu_synth.v

$(ECO4)/synth/mdu_synth.v: $(call content,$(call eco_sources,4) $(SDC_FILES) tools/synth.tcl) | $(ECO4)/src/rtl/mdu.v
	mkdir -p $(ECO4)/synth $(ECO4_FLOW)/logs
	$(SYNTH_RUN) $(ECO4)/synth constraints/mdu_func.sdc $(LANES) $(call eco_sources,4) \
		> $(ECO4_FLOW)/logs/synth.log 2>&1 || (tail -20 $(ECO4_FLOW)/logs/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(ECO4_FLOW)/logs/synth.log

$(ECO4_FLOW)/8_edit.def: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/8_edit.def: export REVISION = step5
$(ECO4_FLOW)/8_edit.def: $(STEP5_FLOW)/9_final.odb $(call content,flow/eco_frame.tcl $(FLOW_SCRIPTS) flow/settings_step5.tcl)
	mkdir -p $(LOGS)
	METAL_START=$(STEP5_FLOW)/9_final.odb $(BACKEND_ENV) $(PNR_RUN) flow/eco_frame.tcl > $(LOGS)/8_edit.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_edit.log; rm -f $@; exit 1; }
	grep -h "^Metal" $(LOGS)/8_edit.log

$(ECO4_FLOW)/8_routed.def: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/8_routed.def: export REVISION = step5
$(ECO4_FLOW)/8_routed.def: $(ECO4_FLOW)/8_edit.def \
		$(call content,flow/route_held.tcl scripts/def_splice.py scripts/route_diff.py tools/metal.mk)
	HELD_DEF_IN=$(ECO4_FLOW)/8_edit.def HELD_NETS=$(ECO4_FLOW)/touched_nets.txt HELD_JOINS=$(ECO4_FLOW)/joined_pins.txt \
		HELD_DEF_OUT=$@ \
		HELD_ROUTE_ARGS="$(HELD_ROUTE_ARGS)" $(BACKEND_ENV) $(PNR_RUN) flow/route_held.tcl > $(LOGS)/8_route.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_route.log; rm -f $@; exit 1; }
	grep -h "^Route held" $(LOGS)/8_route.log

$(ECO4_FLOW)/8_eco.odb: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/8_eco.odb: export REVISION = step5
$(ECO4_FLOW)/8_eco.odb: $(ECO4_FLOW)/8_routed.def $(call content,flow/read_layout.tcl)
	LAYOUT_DEF=$(ECO4_FLOW)/8_routed.def $(BACKEND_ENV) $(PNR_RUN) flow/read_layout.tcl > $(LOGS)/8_eco.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_eco.log; rm -f $@; exit 1; }

$(ECO4_FLOW)/9_final.odb: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/9_final.odb: export REVISION = step5
$(ECO4_FLOW)/9_final.odb: $(ECO4_FLOW)/8_eco.odb $(call content,flow/finish.tcl)
	$(call run_stage,finish,9_final,^Finish)

$(ECO4_FLOW)/final/mdu.gds: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/final/mdu.gds: $(ECO4_FLOW)/9_final.odb $(call content,scripts/gds_merge.py)
	$(gds_recipe)

# OWN SIGN-OFF SCRIPTS ON CHANGE 4
# Against the fifth stepping's final layout and change 4's RTL. The fix is also held to the nets that it touched
# and to the metal and via layers, on the DEF and on the GDS.
equiv-eco4: $(ECO4_FLOW)/9_final.odb $(ECO4)/synth/mdu_synth.v
	$(EQUIV_RUN) $(ECO4) $(LANES) --netlist $(ECO4_FLOW)/9_final.v --spares spare_ $(call eco_sources,4)

eco4-clock: export SPARE_PREFIX = spare_
eco4-clock: $(ECO4_FLOW)/9_final.odb
	$(call clock_report,$(ECO4_FLOW))

eco4-scan: $(ECO4_FLOW)/9_final.odb
	scripts/scan_shift.sh $(ECO4_FLOW)/9_final.v $(ECO4_FLOW)/scan_shift spare_

# The joined spare flops must stand in the frozen table's exceptions of the level's configuration.
eco4-check: $(ECO4_FLOW)/9_final.odb
	mkdir -p $(ECO4_FLOW)/logs
	python3 scripts/check_eco.py --start $(STEP5_FLOW)/9_final.def --final $(ECO4_FLOW)/9_final.def \
		--netlist $(ECO4_FLOW)/9_final.v --max-moved 0 --config signoff/mdu_eco4.toml \
		> $(ECO4_FLOW)/logs/eco_check.log 2>&1; \
		status=$$?; cat $(ECO4_FLOW)/logs/eco_check.log; exit $$status

eco4-layers: $(ECO4_FLOW)/final/mdu.gds $(STEP5_FLOW)/final/mdu.gds
	python3 scripts/route_diff.py --lef $(PLATFORM)/lef/sg13g2_tech.lef --allowed $(ECO4_FLOW)/touched_nets.txt \
		--layers $(METAL_LAYERS) \
		$(STEP5_FLOW)/9_final.def $(ECO4_FLOW)/9_final.def > $(ECO4_FLOW)/logs/route_diff.log 2>&1; \
		status=$$?; cat $(ECO4_FLOW)/logs/route_diff.log; [ $$status -eq 0 ] || exit 1
	$(PYTHON_EXE) scripts/layer_diff.py --layer-map $(PLATFORM)/sg13g2.map --allowed $(METAL_LAYERS) \
		$(STEP5_FLOW)/final/mdu.gds $(ECO4_FLOW)/final/mdu.gds > $(ECO4_FLOW)/logs/layer_diff.log 2>&1; \
		status=$$?; cat $(ECO4_FLOW)/logs/layer_diff.log; exit $$status

eco4-xcheck: eco4-src
	scripts/xcheck.sh $(ECO4)/src/rtl $(ECO4)/xcheck

# The fix's cells and wires over the die and the macros, for the run record.
eco4-image: $(ECO4_FLOW)/9_final.odb
	mkdir -p $(ECO4_FLOW)/images
	python3 scripts/eco_cells_def.py --start $(STEP5_FLOW)/9_final.def --final $(ECO4_FLOW)/9_final.def \
		--nets $(ECO4_FLOW)/touched_nets.txt --out $(ECO4_FLOW)/images/change4.def
	$(PYTHON_EXE) scripts/fix_image.py --def $(ECO4_FLOW)/images/change4.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--out $(ECO4_FLOW)/images/change4.png

eco4-own: $(ECO4_FLOW)/9_final.odb eco4-src
	status=0; \
	$(MAKE) --no-print-directory equiv-eco4 || status=1; \
	$(MAKE) --no-print-directory eco4-clock || status=1; \
	$(MAKE) --no-print-directory eco4-scan || status=1; \
	$(MAKE) --no-print-directory eco4-check || status=1; \
	$(MAKE) --no-print-directory eco4-layers || status=1; \
	$(MAKE) --no-print-directory eco4-xcheck || status=1; \
	$(MAKE) --no-print-directory joined-spare-bad JOINED_SPARE_DIR=$(ECO4)/joined_spare || status=1; \
	exit $$status

# The paths through the fix's cells, setup at slow and hold at fast in each mode, on the sign-off run's wires.
eco4-paths:
	mkdir -p $(ECO4)/paths
	for mode in $(MODES); do \
		scripts/fix_paths.sh build/signoff/mdu_eco4 slow $$mode $(ECO4)/paths/slow_$$mode.rpt || exit 1; \
		scripts/fix_paths.sh build/signoff/mdu_eco4 fast $$mode $(ECO4)/paths/fast_$$mode.rpt || exit 1; \
	done
