# ============================================================================
# rc_estimate.tcl  Top wire RC correlated with the routed extraction
# ============================================================================

# Sourced after the platform's setRC.tcl. Factors from rc_correlation.tcl on
# run 18 (5_1_groute against the OpenRCX extraction of 5_1_route, SS). On
# its 100 worst extracted endpoints the global-route estimate read 52.2 ps
# optimistic (sd 17.6 ps) with platform RC and 21.1 ps (sd 18.2 ps) with
# these values, and the design reads -87.2 ps / -2.40 ns against -78.9 ps /
# -2.16 ns extracted. The remaining error is scatter, mostly clock skew.

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# Per-cut resistance matches the extraction, but the detailed route of run
# 18 used 1.05, 2.49, 4.49, 3.47, 5.18 and 1.44 times as many V1 to V6 cuts
# as the global route counted, so each cut of the estimate counts that many.
set_layer_rc -via V1 -resistance 1.802e-02
set_layer_rc -via V2 -resistance 4.288e-02
set_layer_rc -via V3 -resistance 7.721e-02
set_layer_rc -via V4 -resistance 4.097e-02
set_layer_rc -via V5 -resistance 6.114e-02
set_layer_rc -via V6 -resistance 1.177e-02

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The extraction gives M2 and M3 less resistance per micron than the
# platform (29.7 and 31.3 against 46.2 and 36.3 ohm/um). They are raised
# 15% all the same, because the router chains the pins of a dense net in
# series where the estimate joins them to the gcell in parallel, and the far
# sinks of run 18's wide fanout nets saw 20 to 40% more resistance.
set_layer_rc -layer M2 -resistance 5.3166e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 4.1774e-02 -capacitance 1.53955e-01

# Placement estimates take the vias above at the pins, and the resistance
# of set_wire_rc on the wire. Signal resistance is raised 30%, which put the
# design at -54.2 ps / -1.88 ns and the same endpoints at 48.7 ps
# optimistic (sd 32.3 ps), from 85.8 ps. The global-route estimate reads
# the layers and never set_wire_rc, for clock nets too.
set_wire_rc -signal -resistance 4.20096e-02 -capacitance 1.73323e-01
set_wire_rc -clock  -layer M5
