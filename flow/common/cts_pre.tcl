# clock wires estimated on M5, where the tree's trunks run. The platform's
# clock default of 51 ohm/um, a mix down to M2, over-sizes the tree.
set_wire_rc -clock -layer M5
