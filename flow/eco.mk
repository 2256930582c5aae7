.PHONY: eco1 eco2 equiv-eco1 equiv-eco2

# FUNCTIONAL CHANGES
# Change N is synthesized from its patched sources in build/ecoN/src/rtl, turned into a netlist patch on the routed
# database that it starts from, placed and routed by the ECO stage, and finished like the base. Change 1 starts from
# the base, change 2 from change 1.
ECO_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_SCRIPTS = flow/eco_change.tcl $(FLOW_SCRIPTS)
eco_sources = $(sort $(wildcard build/eco$(1)/src/rtl/*.v))

# $(1) is the change's number, $(2) the flow folder of its start and $(3) the synthesis folder of that start.
define eco_change
ECO$(1) = build/eco$(1)
ECO$(1)_FLOW = build/eco$(1)/flow

eco$(1): $$(ECO$(1)_FLOW)/final/mdu.gds

# Synthesis of the changed RTL
# The copy of the sources is made by its own rule; a copy with the same content synthesizes nothing again.
$$(ECO$(1))/synth/mdu_synth.v: $$(call content,$$(call eco_sources,$(1)) $$(SDC_FILES) tools/synth.tcl) \
		| $$(ECO$(1))/src/rtl/mdu.v
	mkdir -p $$(ECO$(1))/synth $$(ECO$(1)_FLOW)/logs
	$$(SYNTH_RUN) $$(ECO$(1))/synth constraints/mdu_func.sdc $$(LANES) $$(call eco_sources,$(1)) \
		> $$(ECO$(1)_FLOW)/logs/synth.log 2>&1 || (tail -20 $$(ECO$(1)_FLOW)/logs/synth.log; exit 1)
	$$(SYNTH_SUMMARY) $$(ECO$(1)_FLOW)/logs/synth.log

# Netlist of the start and the patch
$$(ECO$(1)_FLOW)/start.v: $(2)/8_eco.odb $$(call content,flow/eco_netlist.tcl)
	mkdir -p $$(ECO$(1)_FLOW)/logs
	ECO_START=$(2)/8_eco.odb ECO_NETLIST=$$@ $$(PNR_RUN) flow/eco_netlist.tcl > $$(ECO$(1)_FLOW)/logs/start.log 2>&1 \
		|| (tail -5 $$(ECO$(1)_FLOW)/logs/start.log; rm -f $$@; exit 1)

$$(ECO$(1)_FLOW)/patch.tcl: $$(ECO$(1)_FLOW)/start.v $$(ECO$(1))/synth/mdu_synth.v $$(call content,eco/eco_patch.py)
	python3 eco/eco_patch.py --start $$(ECO$(1)_FLOW)/start.v --new $$(ECO$(1))/synth/mdu_synth.v \
		$$(ECO_LIBERTY:%=--liberty %) --start-registers $(3)/registers.tsv \
		--new-registers $$(ECO$(1))/synth/registers.tsv --prefix eco$(1) --out $$@ \
		> $$(ECO$(1)_FLOW)/logs/patch.log 2>&1; \
		status=$$$$?; cat $$(ECO$(1)_FLOW)/logs/patch.log; [ $$$$status -eq 0 ] || { rm -f $$@; exit 1; }

# ECO stage, finish and GDS
# The finish stage is the base's own, run on the change's folder.
$$(ECO$(1)_FLOW)/8_eco.odb: private FLOW_BUILD = $$(ECO$(1)_FLOW)
$$(ECO$(1)_FLOW)/8_eco.odb: $$(ECO$(1)_FLOW)/patch.tcl $(2)/8_eco.odb $$(call content,$$(ECO_SCRIPTS))
	ECO_START=$(2)/8_eco.odb ECO_PATCH=$$(ECO$(1)_FLOW)/patch.tcl $$(BACKEND_ENV) $$(PNR_RUN) flow/eco_change.tcl \
		> $$(LOGS)/8_eco.log 2>&1 || { grep -h "FAULT\|ERROR" $$(LOGS)/8_eco.log; rm -f $$@; exit 1; }
	grep -h "^ECO change" $$(LOGS)/8_eco.log

$$(ECO$(1)_FLOW)/9_final.odb: private FLOW_BUILD = $$(ECO$(1)_FLOW)
$$(ECO$(1)_FLOW)/9_final.odb: $$(ECO$(1)_FLOW)/8_eco.odb $$(call content,flow/finish.tcl)
	$$(call run_stage,finish,9_final,^Finish)

$$(ECO$(1)_FLOW)/final/mdu.gds: private FLOW_BUILD = $$(ECO$(1)_FLOW)
$$(ECO$(1)_FLOW)/final/mdu.gds: $$(ECO$(1)_FLOW)/9_final.odb $$(call content,scripts/gds_merge.py)
	$$(gds_recipe)

# Equivalence of the final netlist with the changed RTL
equiv-eco$(1): $$(ECO$(1)_FLOW)/9_final.odb
	$$(EQUIV_RUN) $$(ECO$(1)) $$(LANES) --netlist $$(ECO$(1)_FLOW)/9_final.v $$(call eco_sources,$(1))
endef

# The GDS merge of the base's gds rule, for the change's folder.
define gds_recipe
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
endef

$(eval $(call eco_change,1,build/flow,build/flow/synth))
$(eval $(call eco_change,2,build/eco1/flow,build/eco1/synth))
