.PHONY: step3-timing-160

# THIRD STEPPING AT 160 MHZ
# The third stepping's routed layout timed by the sign-off run with the fourth stepping's limits and func SDC,
# and its failing endpoints grouped by unit and cause, for the plan's timing section. The configuration is the
# stepping's own with two lines changed.
TIMING_160 = build/step3/timing_160

step3-timing-160: step3
	mkdir -p $(TIMING_160)
	sed -e 's|"signoff/mdu_step3.limits.toml"|"signoff/mdu_step4.limits.toml"|' \
		-e 's|sdc = \["constraints/mdu_func.sdc"\]|sdc = ["constraints/mdu_step4_func.sdc"]|' \
		signoff/mdu_step3.toml > $(TIMING_160)/mdu_step3_at_160.toml
	grep -q mdu_step4.limits.toml $(TIMING_160)/mdu_step3_at_160.toml
	grep -q mdu_step4_func.sdc $(TIMING_160)/mdu_step3_at_160.toml
	signoff run -j 4 $(TIMING_160)/mdu_step3_at_160.toml --only parasitics,slack --out build/signoff/step3_at_160 \
		> $(TIMING_160)/signoff.log 2>&1; tail -3 $(TIMING_160)/signoff.log
	grep -q "failed: slack\|SIGNOFF PARTIAL" $(TIMING_160)/signoff.log
	python3 scripts/timing_table.py --tsv build/signoff/step3_at_160/timing/func/slow_1p08V_125C/sta.tsv \
		--ends $(TIMING_160)/ends.txt
	sed 's/+ VIARULE viagen56 /+ VIARULE viaTop1Array /' $(STEP3_FLOW)/9_final.def > $(TIMING_160)/9_final_kit_vias.def
	DEF=$(TIMING_160)/9_final_kit_vias.def SPEF=build/signoff/step3_at_160/parasitics/slow_1p08V_125C.spef \
		SDC=constraints/mdu_step4_func.sdc ENDS=$(TIMING_160)/ends.txt OUT=$(TIMING_160)/paths.txt \
		openroad -no_init -exit scripts/timing_paths.tcl > $(TIMING_160)/paths.log 2>&1 \
		|| { tail -5 $(TIMING_160)/paths.log; exit 1; }
	python3 scripts/timing_table.py --tsv build/signoff/step3_at_160/timing/func/slow_1p08V_125C/sta.tsv \
		--paths $(TIMING_160)/paths.txt --run "run r15, the third stepping's layout at 160 MHz" \
		--out runs/r15_step3_at_160.rst

# The same groups at the fourth stepping's endpoints, from its last whole sign-off run, for its run record.
.PHONY: step4-timing-table
step4-timing-table:
	test -f $(TIMING_160)/paths.txt || { echo "run make step3-timing-160 first"; exit 1; }
	test -f build/signoff/mdu_step4/timing/func/slow_1p08V_125C/sta.tsv || { echo "no sign-off run of the fourth stepping"; exit 1; }
	python3 scripts/timing_table.py --tsv build/signoff/step3_at_160/timing/func/slow_1p08V_125C/sta.tsv \
		--paths $(TIMING_160)/paths.txt --run "run r15 (third stepping at 160 MHz) and run r16 (fourth stepping)" \
		--compare build/signoff/mdu_step4/timing/func/slow_1p08V_125C/sta.tsv --compare-run "r16" \
		--out runs/r16_step4_timing.rst
