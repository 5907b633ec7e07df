# Layer parasitics of the estimate, fitted to route 8's extraction
#
# The flow sources this file in place of the platform's setRC.tcl at every
# stage (LAYER_PARASITICS_FILE), and the ECO stages source it too. Route 8's
# global-route estimate was 118 ps optimistic on its worst setup path and
# about 20 ps on hold (runs/correlation-8.rst). Over its 129,495 signal nets
# the extraction gave 18% more capacitance than the platform's values on the
# same guides, most of it coupling, and vias made 27.1 of the 61.1 Mohm of
# wire resistance, since the router reaches the south band's pins through
# many M2 and M3 jogs that the estimate does not count.
#
# Values are in the platform's units (kohm/um, fF/um; via kohm a cut):
# - capacitance of M2 to M7: the fit per um of guide (table "Per-layer fit",
#   least squares over all signal nets);
# - resistance of M2 and M3: the fit per um of guide with the vias of the
#   routed nets folded in (69.4 and 60.1 ohm/um, against the platform's
#   46.2 and 36.3); M4 to M7 keep the platform's values, which the fit
#   matched within 7%;
# - vias keep the platform's values, because the extraction reads them from
#   the database that these lines write.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 6.94E-02 -capacitance 2.02E-01
set_layer_rc -layer M3 -resistance 6.01E-02 -capacitance 1.83E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.34E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.92E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.14E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.76E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimate of signal wires: the layers above weighted by route 8's
# routed length on each (M2 206, M3 381, M4 420, M5 227, M6 259, M7 26 mm),
# with the vias folded into every layer's resistance (fit "R with vias per
# guide um"): 38.0 ohm/um and 0.206 fF/um, against the platform's 32.3 and
# 0.173.
set_wire_rc -signal -resistance 3.80E-02 -capacitance 2.06E-01

# Clock wires are estimated on M4 and M5, the layers that global routing now
# keeps them on (flow/scripts/grt_pre.tcl); the platform's 51.4 ohm/um
# stands for M2 and M3.
set_wire_rc -clock -layers {M4 M5}
