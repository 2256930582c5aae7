SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
EQUIV_RUN = bash tools/equivalence.sh
SIM_RUN = poppy sim
# The synthesis log's line with the cell count and area
SYNTH_SUMMARY = grep -h "FLOW-040"
