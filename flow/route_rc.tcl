# written by scripts/rc_fit.py (make rc-calibration), fitted on all nets
# from run route_4 (5_1_global_route.odb, 5_2_route.odb and 5_2_route.spef)
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 1.55504e-02 -capacitance 9.08447e-02
set_layer_rc -layer M3 -resistance 3.12170e-02 -capacitance 1.65348e-01
set_layer_rc -layer M4 -resistance 1.84757e-02 -capacitance 1.81659e-01
set_layer_rc -layer M5 -resistance 1.79381e-02 -capacitance 1.61526e-01
set_layer_rc -layer M6 -resistance 1.14666e-02 -capacitance 1.85326e-01
set_layer_rc -layer M7 -resistance 1.16115e-02 -capacitance 1.65165e-01
set_layer_rc -via V1 -resistance 1.7832e-02
set_layer_rc -via V2 -resistance 1.7832e-02
set_layer_rc -via V3 -resistance 1.7832e-02
set_layer_rc -via V4 -resistance 1.2234e-02
set_layer_rc -via V5 -resistance 1.2234e-02
set_layer_rc -via V6 -resistance 8.5014e-03
set_layer_rc -via V7 -resistance 8.5014e-03
set_layer_rc -via V8 -resistance 6.5316e-03
