# The tree's upper levels run on M6, whose resistance per micron is some 40%
# below the platform's average clock wire.
set_wire_rc -clock -layer M6
source $::env(CLOCK_TRUNK_TCL)
