# METAL-ONLY ROUTE
# The router cures an antenna violation with a diode unless told to bridge it in metal, and a diode is a new cell,
# which a metal-only change must not add.
HELD_ROUTE_ARGS = -bridge_antennas
