# clock wires go on M5, which has about a third of the platform's clock
# resistance estimate
set_wire_rc -clock -layer M5
