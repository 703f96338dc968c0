# The clock tree will run on M5 with large buffers; the platform's clock
# wire (51 ohm/um) overstates its delay nearly threefold.
set_wire_rc -clock -layer M5
