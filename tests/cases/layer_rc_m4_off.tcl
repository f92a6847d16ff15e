# M4 resistance 10% over what extraction gives
set_layer_rc -layer M4 -resistance 2.02e-02
