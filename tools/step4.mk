# HOLD REPAIR AFTER THE REPAIR STAGE
# As on the third stepping, the layout tool repairs hold misses only, since the padding it adds for the coupling
# it assumes would cost the power that the stepping must keep at 160 MHz.
ifeq ($(REVISION),step4)
HOLD_REPAIR_ARGS = -hold_missed_only
endif
