# CLOCK TREE
# The layout tool's tree builder trades skew for data-path slack unless a bound holds it. The bound includes its own
# reserve for routing; 0.1 ns leaves the routed tree, after the ECO stage's trim, under the 150 ps that the clock
# report allows.
CTS_TREE_ARGS = -max_skew 0.1
