# Layer capacitance of the wires in rc_wires.def as extracted, but 10% high on M4
set_layer_rc -layer M1 -resistance 3.12870e-02 -capacitance 1.64357e-01
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.2550e-01
set_layer_rc -layer M3 -resistance 3.12870e-02 -capacitance 1.1730e-01
set_layer_rc -layer M4 -resistance 1.80365e-02 -capacitance 1.6940e-01
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.4350e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.4290e-01
set_layer_rc -layer M7 -resistance 1.25095e-02 -capacitance 1.3970e-01
