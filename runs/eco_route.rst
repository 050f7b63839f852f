ECO routing with held wires
===========================

eco-route-1 tried the ECO's routing stage (``flow/amo_bank/eco_route.tcl``) on release 1.1's routed
bank, which has no spares, with a stand-in patch: four pairs of like input loads swapped between
nets and the wires of 40 nets around the ordering table removed. One case took the 40 nets nearest
the middle of the table, the other the 40 longest nets that touch it. The script reads the patched
DEF in a scratch session, turns every other net (44,091 of them, the 824 clock nets among them) into
special wires shape for shape, routes only the changed nets on M2 to M6, repairs antennas with metal
only, and copies the changed nets' routes into the patched DEF, so that the held nets' text never
changes. ``flow/common/compare_wires.py`` then compares every held net's wires with the base's.

=============================== ============== =========================== ===========================
Figure                          Base 1.1       40 short nets               40 long nets
=============================== ============== =========================== ===========================
Sign-off routing check          pass           pass                        pass
Wire length (um)                212,830        212,860                     213,080
Vias                            359,630        359,730                     360,230
Router violations, first round  n/a            3                           77
Router violations, at the end   n/a            0                           0
Held nets with the same wires   n/a            44,093 of 44,093            44,093 of 44,093
Sign-off ``[frozen]`` check     n/a            pass, 37 nets rerouted      pass, 40 nets rerouted
Routing time (4 threads)        n/a            5.2 s                       6.6 s
=============================== ============== =========================== ===========================

The changed nets take the clock trunks' wider spacing rule (``CTS_NDR_0``), because the router keeps
special wires only at the layer's normal spacing; without it new M5 wire came 24 nm from a clock
trunk whose rule asks for 48 nm. With it, the short case had no such place (5 for the same nets in
the base), and the long case 25 (3 in the base), most of them on M2 and M3 beside one net's pins.
Sign-off's routing check does not judge a non-default rule's spacing, so these are not violations.
Keep-out blockages around the clock wires were tried first, and the router counted 37,435
violations against the held wires.

``compare_wires.py`` was seen to fail with one M5 segment of a held clock net moved by 48 nm (exit
1). ``eco_route.tcl`` was seen to stop on an unknown net name, and on four violations left by a held
shape laid over a changed net's pin. The GDS of the patched DEF took 8.8 s through the flow, with the
same M1 shapes and first-level vias as the base's.

Not checked: timing of the patched layout, DRC and LVS, antennas (the kit has no antenna rules, so
sign-off marks that check not applicable), and the real patch on release 1.2's spares.
