The first metal-only ECO
========================

eco-1 is the ordering table's reuse of an entry that the replay sequencer frees in the same cycle
(``eco/rtl.patch``), made from spare cells on the routed bank of base-3 by ``make eco-bank`` and
``make eco-top`` (``scripts/eco.mk``). base-3 is the base of release 1.2 with the ECO's tap nets
held under ``dont_touch`` in the layout (commit ``ea12109``); its figures are in
``runs/spares.rst``. The figures below are from the working build of commit ``b67ba73``, whose
patch stage is the one in make.

Patch
-----

``flow/amo_bank/eco_patch.tcl`` reads the base's final database, traces the cones of
``free_pick[13:1]`` and ``full`` back to ``entry_free`` (36 gates, 48 pins that read
``entry_free``), and for each entry takes the nearest free NOR2 spare for ``free | entry_free``
(low) and a free inverter for its complement (high). The cone's pins move onto these nets;
``free_pick[0]`` is driven by entry 0's inverter. The inverter is the strongest near one by distance
over drive strength among the spares within 20 um of the cone, so an INVx3 wins at up to three
times an INVx1's distance. No instance is added, and the patched cones read the new nets alone. 28
spares are used, and 62 nets changed:

======== =========================== ================================================
Cluster  Spares used                 Kind
======== =========================== ================================================
f34      9: 4 NOR2, 4 INVx1, 1 INVx3 low threshold focus cluster
f32      9: 4 NOR2, 4 INVx1, 1 INVx3 low threshold focus cluster
f33      5: 4 NOR2, 1 INVx3          low threshold focus cluster
f35      1: INVx3                    low threshold focus cluster
g10      3: NOR2, INVx1, INVx3       grid cluster
g05      1: NOR2                     grid cluster
======== =========================== ================================================

Each spare lies 0.1 to 18.2 um from the centre of the pins that it serves (``6_1_patched_spares.txt`` in the ECO's
results). 126 spares lie within 20 um of a gate of the cone or a driver of ``entry_free`` or
``free``; the patch takes 28 of them (22%), against the plan's bound of half, which the stage now
checks. The balanced rebuild of ``full`` and the last picks that a trial on base-2's placed bank had
needed (+0.1 ps there) was not needed on base-3.

``make equiv-eco`` proves the patched bank's final netlist equal to the RTL with ``eco/rtl.patch``
applied (the equivalence checker exits 0 with ``EQUIVALENT``).

Routing and masks
-----------------

``eco_route.tcl`` held the other 43,342 nets (the clock nets among them) as special wire and
routed the 62 changed nets in 44 s on 8 threads: 0 routing violations, 0 antenna violations, 0
unrouted nets. ``compare_wires.py`` found all 43,342 held nets with the base's wires, and the final
DEF with the routing stage's wires on every net (``--exact``).

The finish stage first read the routed DEF back into a new database. A round trip of the base's own
DEF that way moved the extracted clock latency of the bank by +5.5 ps and output transitions at the
largest loads by up to +20 ps, against the flow's own extraction of the same wires, because the
extraction of wires read from DEF gave vias more resistance (the held nets' total capacitance was
the same). The stage now writes the changed nets' wiring into the patched database with the wire
encoder, so that every held net stays the object that the flow wrote; the held nets' resistance is
then the base's, and only the capacitance of nets beside the new wires moves (median 0.3%).

``compare_masks.py`` compares the flattened GDS of base and ECO layer by layer:

======== ============== ============ =========================================
Mask     Base (um2)     XOR (um2)    Note
======== ============== ============ =========================================
V1       422.6          0.12
M2       1,929.5        2.28
V2       55.1           0.25
M3       1,196.3        6.32
V3       27.2           0.39
M4       1,235.5        17.54
V4       19.2           0.62
M5       1,449.6        29.12
V5       18.1           0.68
M6       2,065.0        42.40
======== ============== ============ =========================================

10 masks changed, M2 to M6 and V1 to V5. Every base layer, M1 and V0 are unchanged, and no
fill cell was touched (85,208 cells before and after). The top's GDS is the base's routed top
merged again with the patched bank (``make eco-top``); its own DEF is the base's.

Timing
------

The flow's routed timing of the patched bank (``make eco-timing``) at SS in the functional mode:
worst setup +30.0 ps (base +30.7 ps), and at FF worst hold +10.4 ps (base +10.4 ps). The new
endpoints (``build/amo_bank/timing/eco/endpoints_*.txt``):

=============================== =================== =================== ==================
Endpoints                       Setup at SS, base   Setup at SS, ECO    Hold at FF, ECO
=============================== =================== =================== ==================
14 ``u_key_gate`` enables       +85.3 ps            +44.4 ps            +169.5 ps
3 loads of ``advance``          +65.8 ps            +66.2 ps            +102.2 ps
=============================== =================== =================== ==================

``advance`` has three loads and no repair copy in base-3. The hold of the key gate enables was
+147.6 ps in the base.

The patched bank's views against the base's, arc by arc (``compare_views.py``, 4,704 tables at
each corner, the ECO's tables read at the base's index points):

======== ================= ==================================================================
Corner   Tables changed    Largest change
======== ================= ==================================================================
slow     3,433             +0.63 ps, ``scan_en`` hold (fall)
typical  3,433             +0.42 ps, ``scan_en`` hold (fall)
fast     3,428             -0.30 ps, ``l2_req_data[122]`` clock to output (fall)
======== ================= ==================================================================

The clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``) moved by at
most 0.16 ps, against the 5.5 ps that the DEF round trip had put on the latency. The abstract is
the base's byte for byte.

Transition: not closed
----------------------

Sign-off's electrical check of the patched bank (``signoff run signoff/amo_bank_eco.toml --only
electrical,frozen,slack``) passes ``frozen`` and ``slack`` and fails the data transition at SS:
10 pins over 70 ps, the worst 77.6 ps at the four loads of ``entry_takeable[8]``, which an INVx1
drives from 6.8 um, and 70.2 ps at entry 10's. Each new net has three or four loads spread over
the cone's OR chains, and the pool's NOR2 and inverters are x1 but for a few INVx3. The inverter
choice was tried five ways, each patched and routed, and checked by sign-off where its setup held:

================================================ ============== ===============================
Inverter choice                                  Routed setup   Transition at SS (sign-off)
================================================ ============== ===============================
nearest inverter                                 +29.3 ps       78.1 ps, entries 8 and 12
strongest near (distance over strength)          +30.0 ps       77.6 ps, entry 8 (70.2 ps, 10)
high pins in pairs, an inverter a pair           -4.9 ps        not run
pairs only for four loads and an INVx1 over 5 um +23.3 ps       78.5 ps, entries 0, 11 and 12
inverter beside the NOR2, buffer near the pins   -20.2 ps       not run
================================================ ============== ===============================

Pairs for every entry put the NOR2 of the lowest entries in front of two inverters apart, and
lost 35 ps on the chain from ``free`` through the pick of entry 13. A third cell per entry (an
inverter beside the NOR2 and the strongest near buffer within 20 um of the cone driving the pins,
41 spares, the last entry without a buffer left) lost 50 ps on the same chain, and the key gate
enables went to -5.8 ps; only with ``full`` and the picks rebuilt as a balanced tree could that
stage fit. A placement estimate of the
transition, tried as a guide to where pairs are needed, read the routed figure 1.2 times too low
at some pins and 1.3 times too high at others, and with pairs for 11 of the 14 entries its own
worst figure rose from 85 to 108 ps, so it was not kept. The make flow keeps the second
choice. The item is open in ``signoff/pending``; the next attempt is the buffered stage together
with a balanced tree for ``full`` and the last picks, or the all-layer fallback of the plan.

Workloads
---------

``make eco-bench`` (the ECO's bench with the entry reuse checks, 12 runs at 14 entries) passes with
two listed misses. ``workload_refill`` takes and returns 2.000 a cycle and parks at most 10 cycles
at 14 entries (7 at 8 entries), and the hold-back case of ``entry_reuse`` parks 11, against the bar
of 9. On the base RTL they park 11 and 12. ``signoff/pending`` lists both with their cause: a new
word reaches stage L up to 4 cycles before its entry is freed while the return crossbar holds the
bank's return back for up to 7 cycles (9 with both reject registers), and the reuse gains one cycle.
``make workload-refill`` gives 2.000, 2.000 and 7 cycles at 8 entries and 2.000, 2.000 and 10 at
14. ``make eco-workload-routed`` (the top's routed netlist with the patched routed bank in every bank
macro) gives 2.000, 2.000 and 6 for ``workload``, 7 for ``workload_full`` and 10 for
``workload_refill``.

The top's ECO sign-off
----------------------

``signoff run signoff/salinas_amo_eco.toml`` on the base's top with the patched bank (GDS merged by
``make eco-top``, the bank's views of eco-1) ended ``SIGNOFF FAIL``: 27 checks passed (among them
slack, electrical, DRC, LVS, IR, gate simulation, bench, coverage and mutants), ``levels`` stayed
open because no whole run of the patched bank has judged its current GDS, the park goals failed as
listed, and ``frozen`` stopped with "frozen.start is the final layout itself". The top's DEF is the
base's by construction, and the check refuses a final layout equal to its start, so the goals on
cells added, removed, resized and moved have no figure. Both are listed in ``signoff/pending``,
the second as a limit of the tool. The configuration now names the ECO's copy of the DEF; a run
with ``--only frozen`` gave the same stop.
