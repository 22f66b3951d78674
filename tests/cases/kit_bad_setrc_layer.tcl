# layer RC without M6

set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 5.0E-02 -capacitance 1.8E-01
set_layer_rc -layer M3 -resistance 4.0E-02 -capacitance 1.5E-01
set_layer_rc -layer M4 -resistance 2.0E-02 -capacitance 1.9E-01
set_layer_rc -layer M5 -resistance 2.0E-02 -capacitance 1.7E-01
set_layer_rc -layer M7 -resistance 1.2E-02 -capacitance 1.5E-01
set_layer_rc -layer M8 -resistance 6.0E-03 -capacitance 1.4E-01
