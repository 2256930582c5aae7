.PHONY: eco4-measure

# CHANGE 4 MEASUREMENTS
# Load points, spare groups, free clock sinks and the candidate nets of change 4 on the fifth stepping's final
# layout, and the route stage's demand above the macro column of its seed-1 trial. The layouts are read where they
# are and never made here: a missing one stops the target.
ECO4_MEASURE = build/eco4/measure
ECO4_LAYOUT = build/step5/flow
ECO4_TRIAL = build/step5/seed1/flow
ECO4_SLOW_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO4_INPUTS = $(ECO4_LAYOUT)/9_final.def $(ECO4_LAYOUT)/9_final.v $(ECO4_TRIAL)/7_global.def \
	$(ECO4_TRIAL)/7_global.guide $(ECO4_SLOW_LIBERTY)

eco4-measure:
	@for file in $(ECO4_INPUTS); do \
		[ -f $$file ] || { echo "eco4-measure: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(ECO4_MEASURE)
	python3 scripts/measure_layout.py demand --wires-only \
		--def $(ECO4_TRIAL)/7_global.def --guide $(ECO4_TRIAL)/7_global.guide > $(ECO4_MEASURE)/demand.rst \
		|| { rm -f $(ECO4_MEASURE)/demand.rst; exit 1; }
	python3 scripts/measure_change4.py --def $(ECO4_LAYOUT)/9_final.def --netlist $(ECO4_LAYOUT)/9_final.v \
		--lib $(ECO4_SLOW_LIBERTY) --demand $(ECO4_MEASURE)/demand.rst > $(ECO4_MEASURE)/change4.rst \
		|| { rm -f $(ECO4_MEASURE)/change4.rst; exit 1; }
	@echo $(ECO4_MEASURE)/change4.rst
