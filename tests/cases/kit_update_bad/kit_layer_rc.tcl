# Layer RC of the estimates
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_layer_rc -via V1 -resistance 1.72E-02
