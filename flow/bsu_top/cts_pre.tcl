# Clock wire estimate
set_wire_rc -clock -layer M5
