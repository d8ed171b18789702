# The platform's clock wire is an average over the lower layers, while the
# tree is routed on M4 to M6, so the tree is sized for M5.
set_wire_rc -clock -layer M5
