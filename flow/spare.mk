.PHONY: spare equiv-spare eco-own-spare eco-clock-spare eco-check-spare spare-image

# SPARE CELLS
# The second stepping's spare cells are added on the routed database of change 2 before fill, and the base's finish
# stage places fill again.
SPARE_FLOW = build/spare/flow

spare: $(SPARE_FLOW)/final/mdu.gds

$(SPARE_FLOW)/8_eco.odb: private FLOW_BUILD = $(SPARE_FLOW)
$(SPARE_FLOW)/8_eco.odb: $(ECO2_FLOW)/8_eco.odb $(call content,flow/spare_cells.tcl $(FLOW_SCRIPTS))
	mkdir -p $(LOGS)
	SPARE_START=$(ECO2_FLOW)/8_eco.odb $(BACKEND_ENV) $(PNR_RUN) flow/spare_cells.tcl > $(LOGS)/8_eco.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/8_eco.log; rm -f $@; exit 1; }
	grep -h "^Spare" $(LOGS)/8_eco.log

$(SPARE_FLOW)/9_final.odb: private FLOW_BUILD = $(SPARE_FLOW)
$(SPARE_FLOW)/9_final.odb: $(SPARE_FLOW)/8_eco.odb $(call content,flow/finish.tcl)
	$(call run_stage,finish,9_final,^Finish)

$(SPARE_FLOW)/final/mdu.gds: private FLOW_BUILD = $(SPARE_FLOW)
$(SPARE_FLOW)/final/mdu.gds: $(SPARE_FLOW)/9_final.odb $(call content,scripts/gds_merge.py)
	$(gds_recipe)

# The spare stage keeps change 2's RTL, so its proof takes change 2's synthesis hints.
equiv-spare: $(SPARE_FLOW)/9_final.odb
	rm -rf build/spare/synth
	mkdir -p build/spare/synth
	cp -r $(ECO2)/synth/stages build/spare/synth/
	$(EQUIV_RUN) build/spare $(LANES) --netlist $(SPARE_FLOW)/9_final.v --spares spare_ $(call eco_sources,2)

# OWN SIGN-OFF SCRIPTS ON THE SPARE STAGE
# The final netlist is proved equal to change 2's RTL with the unloaded spares left out, and the layout gets the
# clock report, the scan shift through every chain, the ECO check against its start with no cell moved or removed,
# and the four-state check of its RTL.
define eco_check_zero
	mkdir -p $(dir $(2))logs
	python3 scripts/check_eco.py --start $(1) --final $(2) --netlist $(3) --max-moved 0 \
		> $(dir $(2))logs/eco_check.log 2>&1; \
		status=$$?; cat $(dir $(2))logs/eco_check.log; exit $$status
endef

eco-clock-spare: export REGION_LEAF_LIMIT = 8
eco-clock-spare: $(SPARE_FLOW)/9_final.odb
	$(call clock_report,$(SPARE_FLOW))

eco-check-spare: $(SPARE_FLOW)/9_final.odb
	$(call eco_check_zero,$(ECO2_FLOW)/8_eco.def,$(SPARE_FLOW)/9_final.def,$(SPARE_FLOW)/9_final.v)

eco-own-spare: $(SPARE_FLOW)/9_final.odb eco2-src
	status=0; \
	$(MAKE) --no-print-directory equiv-spare || status=1; \
	$(MAKE) --no-print-directory eco-clock-spare || status=1; \
	scripts/scan_shift.sh $(SPARE_FLOW)/9_final.v $(SPARE_FLOW)/scan_shift spare_ || status=1; \
	$(MAKE) --no-print-directory eco-check-spare || status=1; \
	scripts/xcheck.sh build/eco2/src/rtl build/spare/xcheck || status=1; \
	exit $$status

# PICTURE
# The spare cells beside the macros, for the run record.
.PHONY: spare-image
spare-image: $(SPARE_FLOW)/9_final.odb
	mkdir -p $(SPARE_FLOW)/images $(SPARE_FLOW)/logs
	python3 scripts/eco_cells_def.py --start $(ECO2_FLOW)/8_eco.def --final $(SPARE_FLOW)/9_final.def \
		--out $(SPARE_FLOW)/images/spare_cells.def
	QT_QPA_PLATFORM=offscreen DEF=$(SPARE_FLOW)/images/spare_cells.def IMAGE_DIR=$(SPARE_FLOW)/images \
		openroad -no_init -exit scripts/layout_image.tcl > $(SPARE_FLOW)/logs/image.log 2>&1 \
		|| { tail -5 $(SPARE_FLOW)/logs/image.log; exit 1; }
	ls $(SPARE_FLOW)/images
