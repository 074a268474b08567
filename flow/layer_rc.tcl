# Wire values of the estimates, per um in kohm and pF, fitted to OpenRCX extraction of the routed block.
# Resistance is fitted against routed lengths; capacitance against the lengths that the global-route
# estimate counts on each layer, so that each net's estimated capacitance matches its extraction (the
# estimate's routes run longer than the router's on short nets). The platform's figures put Metal2 and
# Metal3 at 3 to 6 times the extracted resistance. make rc-correlation fits these again and checks the
# path delays against them; these values come from its fit on the layout of commit 685b9a0.
set_layer_rc -layer Metal2 -resistance 4.47E-04 -capacitance 1.2829E-04
set_layer_rc -layer Metal3 -resistance 4.45E-04 -capacitance 1.4642E-04
set_layer_rc -layer Metal4 -resistance 4.34E-04 -capacitance 1.3920E-04
set_layer_rc -layer Metal5 -resistance 4.36E-04 -capacitance 1.4275E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.3676E-04

# Cuts as in the technology LEF, which the fit of Via1 to Via4 (20.0 ohm) confirms
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
