include tools/tools.mk

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
LANES ?= 4
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/mdu_synth.v
LOGS = $(FLOW_BUILD)/logs
# A stepping's own func file (constraints/mdu_NAME_func.sdc) stays out of the other layouts' stamps, and the
# stepping gives FUNC_SDC and SDC_FILES of its own.
FUNC_SDC = constraints/mdu_func.sdc
SDC_FILES = $(filter-out constraints/mdu_%_func.sdc,$(wildcard constraints/*.sdc))
FLOW_SCRIPTS = flow/setup.tcl flow/settings.tcl
PNR_ENV = FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST) PLACE_ARGS="$(PLACE_ARGS)"

.PHONY: synth floorplan place check equiv early image

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(call content,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FUNC_SDC) $(LANES) $(RTL_FILES) > $(LOGS)/synth.log 2>&1 \
		|| (tail -20 $(LOGS)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(LOGS)/synth.log

# FLOORPLAN, SCAN CELLS AND POWER GRID
floorplan: $(FLOW_BUILD)/3_pdn.odb

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(call content,flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILES))
	mkdir -p $(LOGS)
	$(PNR_ENV) $(PNR_RUN) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || (tail -20 $(LOGS)/1_floorplan.log; exit 1)
	grep -h "^Outline\|^Keep-out\|^Macro column\|^Warning: the rule" $(LOGS)/1_floorplan.log

$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/1_floorplan.odb $(call content,flow/scan_swap.tcl)
	$(PNR_ENV) $(PNR_RUN) flow/scan_swap.tcl > $(LOGS)/2_scan_swap.log 2>&1 || (tail -20 $(LOGS)/2_scan_swap.log; exit 1)
	grep -h "^Scan" $(LOGS)/2_scan_swap.log

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_scan_swap.odb $(call content,flow/pdn.tcl)
	$(PNR_ENV) $(PNR_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

# PLACEMENT
# The stage fails on a placement, supply or constraint fault; the test modes' constraints are checked on its result.
place: $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb $(call content,flow/place.tcl flow/scan_stitch.tcl flow/check_sdc.tcl)
	rm -f $@
	$(PNR_ENV) $(PNR_RUN) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (grep -h "FAULT\|ERROR" $(LOGS)/4_place.log; rm -f $@; exit 1)
	for mode in shift capture; do \
		MODE=$$mode $(PNR_ENV) $(PNR_RUN) flow/check_sdc.tcl > $(LOGS)/4_place_$$mode.log 2>&1 \
			|| { grep -h "FAULT\|ERROR" $(LOGS)/4_place_$$mode.log; rm -f $@; exit 1; }; \
	done
	grep -h "^Scan\|^Placement\|^worst slack\|^tns\|checks passed\|overflow" $(LOGS)/4_place.log

# CHECKS
check: $(FLOW_BUILD)/4_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/4_place.def --netlist $(NETLIST) > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; cat $(LOGS)/check_floorplan.log; exit $$status

equiv: $(FLOW_BUILD)/4_place.odb
	$(EQUIV_RUN) $(FLOW_BUILD) $(LANES) $(RTL_FILES)

early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/mdu.toml --early $(FLOW_BUILD)/4_place.def

# PICTURES
image: $(FLOW_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/4_place.def IMAGE_DIR=$(FLOW_BUILD)/images \
		openroad -no_init -exit scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 || (tail -5 $(LOGS)/image.log; exit 1)
	ls $(FLOW_BUILD)/images
