# ============================================================================
# rc_estimate.tcl  Top wire RC correlated with the routed extraction
# ============================================================================

# Sourced after the platform's setRC.tcl. Vias from rc_correlation.tcl on
# run 18, wires refitted on run 24 (5_1_groute against the OpenRCX
# extraction of 5_1_route, SS). On run 24's 100 worst extracted endpoints
# the global-route estimate read 126.0 ps optimistic with platform RC, 109.5
# ps with the run 18 fit and 85.3 ps (sd 43.0 ps) with this one, whose path
# nets sum to 0.99 of the extracted resistance and 0.98 of the capacitance.
# What is left is not in the per-micron values: the detailed route chains
# the sinks of a wide net pin to pin, so its far sinks see far more
# resistance than the estimate's tree gives them. repair_top_design bounds
# fanout and wire length for that reason.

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
# Resistance per micron, raised over the extraction's own values (M2 29.7,
# M3 31.3 ohm/um) by the run 24 ratios of estimated to extracted resistance
# of the path nets that run mostly on each layer: 0.79 on M2, 0.70 on M4 and
# 0.57 on M6, from jogs and their vias where a straight wire meets the rail
# stacks under the M7 straps, and from pins chained in series.
set_layer_rc -layer M2 -resistance 6.7521e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 4.1774e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.9244e-02 -capacitance 1.89434e-01
set_layer_rc -layer M6 -resistance 2.0996e-02 -capacitance 1.76146e-01

# Placement estimates take the vias above at the pins, and the resistance
# of set_wire_rc on the wire, which is raised by half over the run 18 value
# for the same reasons (placement read 0.73 of the extracted resistance on
# run 24's path nets). The global-route estimate reads the layers and never
# set_wire_rc, for clock nets too.
set_wire_rc -signal -resistance 6.3014e-02 -capacitance 1.73323e-01
set_wire_rc -clock  -layer M5
