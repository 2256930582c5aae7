.PHONY: gate-enables lanes-check span-sign checks-bad bench-faults bench-faults-bad

# OWN CHECKS OF THE FOURTH STEPPING
# Both checks take the RTL folder from CHECKS_RTL, and the bench, cases and runs from the folder above it, so
# that the bench expects the ID of the same stepping. A folder build/NAME/src/rtl is built first by NAME-src.
CHECKS_RTL = build/step4/src/rtl
CHECKS_SOURCE = $(patsubst %/,%,$(dir $(patsubst %/,%,$(CHECKS_RTL))))
CHECKS_PREREQ = $(patsubst build/%/src/rtl,%-src,$(filter build/%/src/rtl,$(patsubst %/,%,$(CHECKS_RTL))))
CHECKS_OUT = build/checks
CHECKS_LANES = 5 6
CHECKS_GATE_ARM = reset

# Clock gate enables known at every rising edge of their clock in all bench runs, from the first assertion of
# both resets on (CHECKS_GATE_ARM = reset), or from their first release (release).
gate-enables: $(CHECKS_PREREQ)
	checks/gate_enables.sh $(CHECKS_RTL) $(CHECKS_SOURCE) $(CHECKS_OUT)/gate_enables $(CHECKS_GATE_ARM)

# All bench runs at the lane counts of CHECKS_LANES, with every pel that a lane takes traced to the window
# read of its row.
lanes-check: $(CHECKS_PREREQ)
	checks/lanes_check.sh $(CHECKS_RTL) $(CHECKS_SOURCE) $(CHECKS_OUT)/lanes "$(CHECKS_LANES)"

# Every compare of a dual-prime span's gap with zero reads only the sign bit: a bit below it stuck at 0 or 1 leaves
# the outputs equal for every input. The sign-off mutants check counts such a mutant of bit 4 as a survivor.
span-sign: $(CHECKS_PREREQ)
	CHECKS_OUT=$(CHECKS_OUT) checks/span_sign.sh $(CHECKS_RTL) 4

# Both simulation checks on copies of the third stepping's RTL with the faults in checks/bad, where each must
# fail, and the span proof on the sign bit itself, which must find a difference.
checks-bad: step3-src
	checks/bad_inputs.sh build/step3/src $(CHECKS_OUT)/bad
	if CHECKS_OUT=$(CHECKS_OUT)/bad checks/span_sign.sh build/step3/src/rtl 13 > $(CHECKS_OUT)/bad/span_sign.log 2>&1; then \
		echo "FAIL span-sign passed with the sign bit stuck"; exit 1; \
	else \
		grep -c DIFFERENT $(CHECKS_OUT)/bad/span_sign.log | sed 's/$$/ compares differ with the sign bit stuck: span-sign fails as it should/'; \
	fi

# MEMORY TEST OF THE SIXTH STEPPING
# March C- on every macro with a stuck cell or a neighbour coupling forced into each in turn, core resets in a
# write element, the access pattern and the BIST pins, on the RTL or on a netlist. A NETLIST given on the command
# line replaces the final netlist. The flow's own NETLIST is the base synthesis, so it is never taken from there.
MBIST_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/step6/flow/9_final.v)
MBIST_BAD_OUT = $(CHECKS_OUT)/mbist_faults_bad

.PHONY: step6-mbist-faults step6-mbist-faults-netlist step6-mbist-faults-bad

step6-mbist-faults: step6-src
	checks/mbist_faults.sh build/step6/src/rtl $(CHECKS_OUT)/mbist_faults

step6-mbist-faults-netlist: step6-src
	checks/mbist_faults.sh build/step6/src/rtl $(CHECKS_OUT)/mbist_faults_netlist $(MBIST_NETLIST)

# Copies of the RTL with one fault each, a netlist with buffer 0's A_BIST_EN tied low and a missing netlist, on
# each of which the check must fail.
step6-mbist-faults-bad: step6-src
	checks/mbist_faults.sh --bad build/step6/src/rtl $(MBIST_BAD_OUT) $(MBIST_NETLIST)

# ONE-LINE FAULTS AT THE PORTS
# Each fault of checks/bench_faults.txt is built into a copy of the base RTL and of each revision's patched RTL,
# and the bench run that it names must pass as it stands and fail with the fault, first on the case that it names.
BENCH_FAULT_SOURCES = . build/eco1/src build/eco2/src build/eco3/src build/step3/src build/step4/src \
	build/step5/src build/eco4/src build/step6/src

bench-faults: eco1-src eco2-src eco3-src step3-src step4-src step5-src eco4-src step6-src
	checks/bench_faults.sh checks/bench_faults.txt $(CHECKS_OUT)/bench_faults $(BENCH_FAULT_SOURCES)

# The check on a fault that no output can show (a comment added to the line), on the base, where it must fail.
bench-faults-bad:
	if checks/bench_faults.sh checks/bad/bench_fault_unseen.txt $(CHECKS_OUT)/bench_faults_bad . \
			> $(CHECKS_OUT)/bench_faults_bad.log 2>&1; then \
		cat $(CHECKS_OUT)/bench_faults_bad.log; echo "FAIL bench-faults passed on a fault that no output shows"; exit 1; \
	elif grep -q "^FAIL base comment_only: run dualprime with case dualprime_range in place of dualprime_bff does not show the fault" \
			$(CHECKS_OUT)/bench_faults_bad.log; then \
		echo "bench-faults fails on the comment-only fault as it should"; \
	else \
		cat $(CHECKS_OUT)/bench_faults_bad.log; echo "FAIL bench-faults failed for another reason"; exit 1; \
	fi
