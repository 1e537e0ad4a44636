# ==============================================================================
#  layer_rc_ohm_ff.tcl    RC table written in ohm and fF
# ==============================================================================

set_layer_rc -layer Metal1    -resistance 0.84375 -capacitance 0.0770
set_layer_rc -layer Metal2    -resistance 0.80814 -capacitance 0.1090
set_layer_rc -layer Metal3    -resistance 0.38536 -capacitance 0.1140
set_layer_rc -layer Metal4    -resistance 0.51500 -capacitance 0.1028
set_layer_rc -layer Metal5    -resistance 0.51500 -capacitance 0.0995
set_layer_rc -via   Via1      -resistance 26.3
set_layer_rc -via   Via2      -resistance 19.4
set_layer_rc -via   Via3      -resistance 20.0
set_layer_rc -via   Via4      -resistance 20.0
set_wire_rc  -signal -resistance 4.03637 -capacitance 0.1476
set_wire_rc  -clock  -resistance 2.97063 -capacitance 0.1240
