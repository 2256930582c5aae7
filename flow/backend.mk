include tools/backend.mk

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
FINAL = $(FLOW_BUILD)/final
BACKEND_ENV = $(PNR_ENV) CTS_TREE_ARGS="$(CTS_TREE_ARGS)" ROUTE_REPAIR_ARGS="$(ROUTE_REPAIR_ARGS)" \
	HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)"
MODES = func shift capture

# In a loop over the modes, $(call mode_sdc,FILE) gives SDC=FILE in mode func and the mode's own file in the
# others, TEST_SDC_PREFIX then the mode's name. Without FILE it expands to nothing, so the command stays as it was.
TEST_SDC_PREFIX ?= constraints/mdu_
mode_sdc = $(if $(1), SDC=$$(if [ $$mode = func ]; then echo $(1); else echo $(TEST_SDC_PREFIX)$$mode.sdc; fi))

# A stage that fails still writes its database for debugging; the target goes, so that make runs it again.
define run_stage
	mkdir -p $(LOGS)
	$(BACKEND_ENV) $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/$(2).log; rm -f $(FLOW_BUILD)/$(2).odb; exit 1; }
	grep -h "$(3)" $(LOGS)/$(2).log
endef

.PHONY: cts route finish gds clock scan layout-views routed-image

# CLOCK TREE AND TIMING REPAIR
cts: $(FLOW_BUILD)/6_repair.odb

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_place.odb $(call content,flow/cts.tcl $(FLOW_SCRIPTS) tools/backend.mk)
	$(call run_stage,cts,5_cts,^CTS)

$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/5_cts.odb $(call content,flow/repair.tcl $(SDC_FILES))
	$(call run_stage,repair,6_repair,^Repair)

# ROUTING
# The ECO stage repairs what extracted timing still misses, and passes the route on unchanged when nothing does.
route: $(FLOW_BUILD)/8_eco.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_repair.odb $(call content,flow/route.tcl)
	$(call run_stage,route,7_route,^Route)

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/7_route.odb $(call content,flow/eco_fix.tcl)
	$(call run_stage,eco_fix,8_eco,^ECO)

# TRIAL ROUTE
# The route stage up to its global route, after spares, tree and repair, for judging a floorplan or a placer seed.
# It keeps the guides and the congestion report and writes its overflow as the figure.
$(FLOW_BUILD)/7_global.odb: $(FLOW_BUILD)/6_repair.odb $(call content,flow/route.tcl)
	mkdir -p $(LOGS)
	ROUTE_GLOBAL_ONLY=1 $(BACKEND_ENV) $(PNR_RUN) flow/route.tcl > $(LOGS)/7_global.log 2>&1 \
		|| { grep -h "FAULT\|ERROR" $(LOGS)/7_global.log; rm -f $@; exit 1; }
	grep -h "^Route" $(LOGS)/7_global.log

# FILL, CHECKS, NETLIST AND PARASITICS
finish: $(FLOW_BUILD)/9_final.odb

$(FLOW_BUILD)/9_final.odb: $(FLOW_BUILD)/8_eco.odb $(call content,flow/finish.tcl)
	$(call run_stage,finish,9_final,^Finish)

# GDS
gds: $(FINAL)/mdu.gds

$(FINAL)/mdu.gds: $(FLOW_BUILD)/9_final.odb $(call content,scripts/gds_merge.py)
	mkdir -p $(FINAL) $(LOGS)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_BUILD)/9_final.def --out $@ \
		--lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
		--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		--gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
		--gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
		--layer-map $(PLATFORM)/sg13g2.map > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; rm -f $@; exit 1; }
	tail -1 $(LOGS)/gds.log

# OWN SIGN-OFF SCRIPTS
# Each mode's clock figures land in one text file that the run records quote. The clock report reads the kit's
# technology LEF, which calls the TopVia1 via rule viaTop1Array where the platform's LEF, and so the layout, says
# viagen56, so the report reads a copy of the DEF with the kit's name for it.
# The report reads wires extracted from the final DEF in a fresh session, as the sign-off run does, and not the
# final stage's own extraction, which gives about a quarter of the resistance and hid 110 ps of the third
# stepping's skew.
# $(call clock_report,BUILD) reports on the final layout in folder BUILD; the caller may set REGION_LEAF_LIMIT,
# SKEW_LIMIT and INSERTION_LIMIT.
# $(call clock_report,BUILD,SDC) reads SDC in place of constraints/mdu_func.sdc in mode func.
define clock_report
	rm -f $(1)/final/clock_*.txt
	mkdir -p $(1)/final $(1)/logs
	sed 's/+ VIARULE viagen56 /+ VIARULE viaTop1Array /' $(1)/9_final.def > $(1)/final/9_final_kit_vias.def
	DEF=$(1)/final/9_final_kit_vias.def SPEF_PREFIX=$(1)/final/extracted openroad -no_init -exit \
		scripts/final_extract.tcl > $(1)/logs/clock_extract.log 2>&1 || { tail -3 $(1)/logs/clock_extract.log; exit 1; }
	for mode in $(MODES); do \
		MODE=$$mode$(call mode_sdc,$(2)) DEF=$(1)/final/9_final_kit_vias.def SPEF_PREFIX=$(1)/final/extracted REPORT=$(1)/final/clock_$$mode.txt \
			openroad -no_init -exit scripts/clock_report.tcl > $(1)/logs/clock_$$mode.log 2>&1; \
		status=$$?; \
		cat $(1)/final/clock_$$mode.txt >> $(1)/final/clock_report.txt 2>/dev/null \
			|| echo "$$mode: no report" >> $(1)/final/clock_report.txt; \
		[ $$status -eq 0 ] || failed="$$failed $$mode"; \
	done; \
	cat $(1)/final/clock_report.txt; \
	[ -z "$$failed" ] || { echo "clock report failed in:$$failed"; exit 1; }
endef

clock: $(FLOW_BUILD)/9_final.odb $(call content,scripts/clock_report.tcl)
	$(call clock_report,$(FLOW_BUILD))

scan: $(FLOW_BUILD)/9_final.odb $(call content,scripts/scan_shift.sh tests/scan_shift_tb.sv)
	scripts/scan_shift.sh $(FLOW_BUILD)/9_final.v $(FLOW_BUILD)/scan_shift

# HAND-OFF VIEWS
# VIEWS_FROM names the layout's build folder and VIEWS_DIR the folder that receives its views, so that a later
# revision of the layout gets views of its own (make layout-views VIEWS_FROM=build/eco2/flow).
VIEWS_FROM = $(FLOW_BUILD)
VIEWS_DIR = $(VIEWS_FROM)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW_CORNERS = slow typical fast
VIEWS_FUNC_SDC =

# Each SDC view is read back at each corner in a fresh timer session, started inside the views folder with
# /opt/signoff hidden, so that it can lean on neither a project file nor the sign-off helper.
VIEW_READ = unshare --mount --map-root-user sh -c 'mount -t tmpfs -o ro none /opt/signoff && exec "$$@"' read \
	sta -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/sdc_view.tcl

layout-views: $(VIEWS_FROM)/final/mdu.gds $(call content,flow/views.tcl scripts/sdc_view.tcl $(SDC_FILES))
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/mdu.* $(VIEWS_DIR)/mdu_*
	for mode in $(MODES); do \
		STEP=write MODE=$$mode$(call mode_sdc,$(VIEWS_FUNC_SDC)) FLOW_BUILD=$(VIEWS_FROM) VIEW_SDC=$(VIEWS_DIR)/mdu_$$mode.sdc \
			$(PNR_RUN) scripts/sdc_view.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
			|| { tail -5 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
		tail -1 $(VIEWS_LOGS)/sdc_$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FLOW_BUILD=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) \
			$(PNR_RUN) flow/views.tcl > $(VIEWS_LOGS)/views_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(VIEWS_FROM)/final/mdu.gds $(VIEWS_DIR)/
	logs=$(abspath $(VIEWS_LOGS)); cd $(VIEWS_DIR) && for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
		STEP=read MODE=$$mode CORNER=$$corner $(VIEW_READ) > $$logs/read_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep -h "^SDC view" $$logs/read_$${mode}_$$corner.log || echo "SDC view $$mode at $$corner: no result"; \
	done; done; [ -z "$$failed" ]
	ls $(VIEWS_DIR)

# PICTURES
# The routed layout and its placement density; the router left no overflow, so no congestion map is drawn.
routed-image: $(FLOW_BUILD)/9_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/9_final.def IMAGE_DIR=$(FLOW_BUILD)/images \
		openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/routed_image.log 2>&1 || (tail -5 $(LOGS)/routed_image.log; exit 1)
	ls $(FLOW_BUILD)/images
