include tools/metal.mk

.PHONY: eco3 equiv-eco3 eco-own3 eco-clock3 eco-check3 metal-layers

# METAL-ONLY CHANGE
# Change 3 rewires spare cells on the spare stage's final database, fill included, and only the nets that it
# touches are routed again. The layout read back from the routed DEF goes through the finish stage, which finds no
# free site left to fill.
ECO3 = build/eco3
ECO3_FLOW = build/eco3/flow

eco3: $(ECO3_FLOW)/final/mdu.gds

$(ECO3)/synth/mdu_synth.v: $(call content,$(call eco_sources,3) $(SDC_FILES) tools/synth.tcl) | $(ECO3)/src/rtl/mdu.v
	mkdir -p $(ECO3)/synth $(ECO3_FLOW)/logs
	$(SYNTH_RUN) $(ECO3)/synth constraints/mdu_func.sdc $(LANES) $(call eco_sources,3) \
		> $(ECO3_FLOW)/logs/synth.log 2>&1 || (tail -20 $(ECO3_FLOW)/logs/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(ECO3_FLOW)/logs/synth.log

$(ECO3_FLOW)/8_edit.def: private FLOW_BUILD = $(ECO3_FLOW)
$(ECO3_FLOW)/8_edit.def: $(SPARE_FLOW)/9_final.odb $(call content,flow/eco_metal.tcl $(FLOW_SCRIPTS))
	mkdir -p $(LOGS)
	METAL_START=$(SPARE_FLOW)/9_final.odb $(BACKEND_ENV) $(PNR_RUN) flow/eco_metal.tcl > $(LOGS)/8_edit.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_edit.log; rm -f $@; exit 1; }
	grep -h "^Metal" $(LOGS)/8_edit.log

$(ECO3_FLOW)/8_routed.def: private FLOW_BUILD = $(ECO3_FLOW)
$(ECO3_FLOW)/8_routed.def: $(ECO3_FLOW)/8_edit.def \
		$(call content,flow/route_held.tcl scripts/def_splice.py scripts/route_diff.py tools/metal.mk)
	HELD_DEF_IN=$(ECO3_FLOW)/8_edit.def HELD_NETS=$(ECO3_FLOW)/touched_nets.txt HELD_JOINS=$(ECO3_FLOW)/joined_pins.txt \
		HELD_DEF_OUT=$@ \
		HELD_ROUTE_ARGS="$(HELD_ROUTE_ARGS)" $(BACKEND_ENV) $(PNR_RUN) flow/route_held.tcl > $(LOGS)/8_route.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_route.log; rm -f $@; exit 1; }
	grep -h "^Route held" $(LOGS)/8_route.log

$(ECO3_FLOW)/8_eco.odb: private FLOW_BUILD = $(ECO3_FLOW)
$(ECO3_FLOW)/8_eco.odb: $(ECO3_FLOW)/8_routed.def $(call content,flow/read_layout.tcl)
	LAYOUT_DEF=$(ECO3_FLOW)/8_routed.def $(BACKEND_ENV) $(PNR_RUN) flow/read_layout.tcl > $(LOGS)/8_eco.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_eco.log; rm -f $@; exit 1; }

$(ECO3_FLOW)/9_final.odb: private FLOW_BUILD = $(ECO3_FLOW)
$(ECO3_FLOW)/9_final.odb: $(ECO3_FLOW)/8_eco.odb $(call content,flow/finish.tcl)
	$(call run_stage,finish,9_final,^Finish)

$(ECO3_FLOW)/final/mdu.gds: private FLOW_BUILD = $(ECO3_FLOW)
$(ECO3_FLOW)/final/mdu.gds: $(ECO3_FLOW)/9_final.odb $(call content,scripts/gds_merge.py)
	$(gds_recipe)

equiv-eco3: $(ECO3_FLOW)/9_final.odb
	$(EQUIV_RUN) $(ECO3) $(LANES) --netlist $(ECO3_FLOW)/9_final.v --spares spare_ $(call eco_sources,3)

# OWN SIGN-OFF SCRIPTS ON THE METAL FIX
# As for the spare stage, against the spare stage's final layout and change 3's RTL. The fix is also held to the
# nets that it touched and to the metal and via layers, on the DEF and on the GDS.
METAL_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4

eco-clock3: export REGION_LEAF_LIMIT = 8
eco-clock3: $(ECO3_FLOW)/9_final.odb
	$(call clock_report,$(ECO3_FLOW))

eco-check3: $(ECO3_FLOW)/9_final.odb
	$(call eco_check_zero,$(SPARE_FLOW)/9_final.def,$(ECO3_FLOW)/9_final.def,$(ECO3_FLOW)/9_final.v)

metal-layers: $(ECO3_FLOW)/final/mdu.gds $(SPARE_FLOW)/final/mdu.gds
	python3 scripts/route_diff.py --lef $(PLATFORM)/lef/sg13g2_tech.lef --allowed $(ECO3_FLOW)/touched_nets.txt \
		--layers $(METAL_LAYERS) \
		$(SPARE_FLOW)/9_final.def $(ECO3_FLOW)/9_final.def > $(ECO3_FLOW)/logs/route_diff.log 2>&1; \
		status=$$?; cat $(ECO3_FLOW)/logs/route_diff.log; [ $$status -eq 0 ] || exit 1
	$(PYTHON_EXE) scripts/layer_diff.py --layer-map $(PLATFORM)/sg13g2.map --allowed $(METAL_LAYERS) \
		$(SPARE_FLOW)/final/mdu.gds $(ECO3_FLOW)/final/mdu.gds > $(ECO3_FLOW)/logs/layer_diff.log 2>&1; \
		status=$$?; cat $(ECO3_FLOW)/logs/layer_diff.log; exit $$status

eco-own3: $(ECO3_FLOW)/9_final.odb eco3-src
	status=0; \
	$(MAKE) --no-print-directory equiv-eco3 || status=1; \
	$(MAKE) --no-print-directory eco-clock3 || status=1; \
	scripts/scan_shift.sh $(ECO3_FLOW)/9_final.v $(ECO3_FLOW)/scan_shift spare_ || status=1; \
	$(MAKE) --no-print-directory eco-check3 || status=1; \
	$(MAKE) --no-print-directory metal-layers || status=1; \
	scripts/xcheck.sh build/eco3/src/rtl build/eco3/xcheck || status=1; \
	exit $$status
