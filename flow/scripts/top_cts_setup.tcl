# Clock tree set-up

# The platform's clock wire estimate (51 ohm/mm) is far above the M5 that the tree uses.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
