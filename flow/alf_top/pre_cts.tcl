# clock wires run on M5 and above; the platform's estimate is for M1 and M2
set_wire_rc -clock -layer M5
