# LAYER CAPACITANCE FOR GLOBAL-ROUTE ESTIMATES
# Fitted to run r4's routed signal nets (runs/correlation_r4.rst): the SPEF's
# wire capacitance (OpenRCX) over the second global route's guide length, by
# layer, least squares over 25,080 signal nets of 10 um or more. The kit's
# M3 and M7 capacitance read low by 1.18 and 1.37 times. Layer resistance and
# via resistance stay at the kit's values (setRC.tcl): the global-route
# estimate prices its own vias and matched the routed R. Units kohm/um, fF/um.
# On r4's netlist the global-route estimate then read -567.8 ps at SS against
# the SPEF's -563.4 ps (kit values: -460.2 ps).
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.8360E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.8150E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.8420E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.8260E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.6840E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.0090E-01
