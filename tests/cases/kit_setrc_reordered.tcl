set_layer_rc -layer M3 -capacitance 1.53955E-01 -resistance 3.63251E-02
