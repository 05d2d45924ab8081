# platform layer parasitics. The platform leaves the supply-only M8 and M9
# without resistance, which stops the drop analysis (PSM-0021), so they take
# the values of the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# signal wires before global routing estimated at the mean of M4 to M7, the
# layers that the top's long nets take over and between the tiles. The
# platform's signal default of 32 ohm/um, a mix down to M2, is about twice
# their resistance and overstated the top's long reset and coverage nets at
# placement (1.1 ns arrivals on synchronous resets across the array in run p8).
set_wire_rc -signal -layers {M4 M5 M6 M7}
