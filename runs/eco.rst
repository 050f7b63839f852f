The first metal-only ECO
========================

The ECO is the ordering table's reuse of an entry that the replay sequencer frees in the same cycle
(``eco/rtl.patch``), made from spare cells on the routed bank of base-3 by ``make eco-bank`` and
``make eco-top`` (``scripts/eco.mk``). base-3 is the base of release 1.2 with the ECO's tap nets
held under ``dont_touch`` in the layout (commit ``ea12109``); its figures are in
``runs/spares.rst``. Two patches were routed and judged. eco-1 (commit ``b67ba73``) missed the data
transition limit at one entry. eco-2 (commit ``f09d3ea``) closes it, and the figures below are
from the working build of that commit.

Patch
-----

``flow/amo_bank/eco_patch.tcl`` reads the base's final database, traces the cones of
``free_pick[13:1]`` and ``full`` back to ``entry_free`` (36 gates, 48 pins that read
``entry_free``), and builds each entry's takeable bit, ``free | entry_free``, from a NOR2 spare and
one or two inverter spares. The cone's pins move onto the new nets, and ``free_pick[0]`` is driven
by entry 0's inverter. No instance is added, and the patched cones read the new nets alone.

The inverters are chosen first, lowest entry first, since the lower an entry the longer its path
through the pick's chain of ORs. Each entry takes the nearest inverter whose estimated transition
at its pins stays within 55 ps. The estimate takes the slow corner's rise slope of the inverter
(11 ps a fF for an INVx1, divided by its strength, 1.25 times that at regular threshold) on the pins'
capacitance and 0.2 fF a um of the distance from the inverter to the pins' centre and of their
spread. Candidates must lie on the way from the entry's ``free`` driver to its pins, within a
detour of 12 um, because the NOR2 sits by its inverter and lengthens ``free``, a net of 13 to 17
loads. Where no candidate meets the estimate, the pins are split between two inverters along their
longer extent. The NOR2 is the free one nearest its inverters.

The loads of every entry lie within 8 um of each other beside cluster f34, whose five inverters
serve entries 0 to 4. Entries 5 to 9 take the four INVx3 on the way and one INVx1, and entries 8
and 10 to 13 split their pins between two INVx1. 33 spares are used and 67 nets changed:

======== =============================== ================================================
Cluster  Spares used                     Kind
======== =============================== ================================================
f34      9: 4 NOR2, 4 INVx1, 1 INVx3     low threshold focus cluster, beside the loads
f32      9: 4 NOR2, 4 INVx1, 1 INVx3     low threshold focus cluster
f33      9: 4 NOR2, 4 INVx1, 1 INVx3     low threshold focus cluster
f35      2: NOR2, INVx3                  low threshold focus cluster
g10      3: NOR2, INVx1, INVx3           grid cluster
g05      1: INVx1                        grid cluster
======== =============================== ================================================

Each inverter lies 1.0 to 25.3 um from the centre of the pins that it drives, and each NOR2 0.4 to
9.6 um from its inverters (``6_1_patched_spares.txt`` in the ECO's results). 126 spares lie within
20 um of a gate of the cone or a driver of ``entry_free`` or ``free``; the patch takes 33 of them
(26%), against the plan's bound of half, which the stage checks.

``make equiv-eco`` proves the patched bank's final netlist equal to the RTL with ``eco/rtl.patch``
applied (the equivalence checker exits 0 with ``EQUIVALENT``).

Routing and masks
-----------------

``eco_route.tcl`` held the other 43,340 nets (843 clock nets among them) as special wire and
routed the 67 changed nets in 34 s on 8 threads: 0 routing violations, 0 antenna violations, 0
unrouted nets. ``compare_wires.py`` found all 43,342 held nets with the base's wires, and the final
DEF with the routing stage's wires on every changed net (``--exact``).

The finish stage first read the routed DEF back into a new database. A round trip of the base's own
DEF that way moved the extracted clock latency of the bank by +5.5 ps and output transitions at the
largest loads by up to +20 ps, against the flow's own extraction of the same wires, because the
extraction of wires read from DEF gave vias more resistance (the held nets' total capacitance was
the same). The stage now writes the changed nets' wiring into the patched database with the wire
encoder, so that every held net stays the object that the flow wrote; the held nets' resistance is
then the base's, and only the capacitance of nets beside the new wires moves.

``compare_masks.py`` compares the flattened GDS of base and ECO layer by layer:

======== ============== ============ =========================================
Mask     Base (um2)     XOR (um2)    Note
======== ============== ============ =========================================
V1       422.6          0.12
M2       1,929.5        2.17
V2       55.1           0.27
M3       1,196.3        6.53
V3       27.2           0.39
M4       1,235.5        16.79
V4       19.2           0.63
M5       1,449.6        28.28
V5       18.1           0.68
M6       2,065.0        50.40
======== ============== ============ =========================================

10 masks changed, M2 to M6 and V1 to V5. Every base layer, M1 and V0 are unchanged, and no
fill cell was touched (85,208 cells before and after). The top's GDS is the base's routed top
merged again with the patched bank (``make eco-top``); its own DEF is the base's.

Timing
------

The flow's routed timing of the patched bank (``make eco-timing``) at SS in the functional mode:
worst setup +30.7 ps, as in the base, and at FF worst hold +10.4 ps, as in the base. The new
endpoints (``build/amo_bank/timing/eco/endpoints_*.txt``):

=============================== ========== ========== ========== ===================
Endpoints                       Setup,     Setup,     Setup,     Hold at FF, eco-2
                                base       eco-1      eco-2
=============================== ========== ========== ========== ===================
14 ``u_key_gate`` enables       +85.3 ps   +44.4 ps   +56.8 ps   +166.6 ps
3 loads of ``advance``          +65.8 ps   +66.2 ps   +65.8 ps   +102.4 ps
=============================== ========== ========== ========== ===================

``advance`` has three loads and no repair copy in base-3. The hold of the key gate enables was
+147.6 ps in the base.

The patched bank's views against the base's, arc by arc (``compare_views.py``, 4,704 tables at
each corner, the ECO's tables read at the base's index points):

======== ================= ==================================================================
Corner   Tables changed    Largest change
======== ================= ==================================================================
slow     3,345             -0.70 ps, ``l2_req_data[122]`` clock to output (fall)
typical  3,293             -0.46 ps, ``l2_req_data[122]`` clock to output (fall)
fast     3,172             -0.35 ps, ``l2_req_data[122]`` clock to output (fall)
======== ================= ==================================================================

The clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``) moved by at
most 0.15 ps. The abstract is the base's byte for byte.

Transition
----------

Sign-off's electrical check of eco-1 failed the data transition at SS: 10 pins over 70 ps, the
worst 77.6 ps at the four loads of ``entry_takeable[8]``, which an INVx1 drove from 6.8 um. The
inverter choice was tried nine ways, each patched and routed:

================================================ ============== ===============================
Inverter choice                                  Routed setup   Worst transition at SS
================================================ ============== ===============================
nearest inverter                                 +29.3 ps       78.1 ps, entries 8 and 12
strongest near (distance over strength), eco-1   +30.0 ps       77.6 ps, entry 8
high pins in pairs, an inverter a pair           -4.9 ps        not run
pairs only for four loads and an INVx1 over 5 um +23.3 ps       78.5 ps, entries 0, 11 and 12
inverter beside the NOR2, buffer near the pins   -20.2 ps       not run
estimate, heaviest load first, within 32 um      -5.0 ps        69.3 ps at entry 3's NOR2 [1]_
estimate, lowest entry first, within 32 um       +30.7 ps       81.6 ps, entry 11
estimate, lowest entry first, within 36 um       +30.7 ps       75.4 ps, ``free[10]``
estimate, on the way, split where needed, eco-2  +30.7 ps       62.6 ps, a base pin
================================================ ============== ===============================

.. [1] Read on the patch's nets alone.

The transition figures of the last four rows are the flow's routed timing, which equalled
sign-off's to 0.01 ps on eco-1's worst pins. Taking the heaviest load first gave the far INVx3
cells to low entries, and entry 3's chain, through a NOR2 18 um from its inverter, lost 35 ps of
setup. Lowest entry first left entry 11 on an INVx1 12 um from three spread loads (81.6 ps, where
the estimate read 66). With a reach of 36 um every takeable net closed (57 ps at most), but the
NOR2 beside a far INVx3 stretched ``free[10]`` and ``free[11]`` to 75.4 and 70.3 ps. The detour
bound keeps the inverters between the free drivers and the loads, and the split gives the last
entries two INVx1 each. The estimate reads long nets up to 10 ps high and spread loads up to 15 ps
low, so the target is kept at 55 ps.

``signoff run signoff/amo_bank_eco.toml --only electrical,frozen,slack`` on eco-2 passes all three: worst transition 62.6 ps at a pin that the patch did not touch, setup +30.7 ps
and hold +10.4 ps, and no cell added, removed, resized or moved (67 nets rerouted).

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

Release 1.1 listed as a weakness that ``workload_full`` with new words started at seven returns left
parked 10 cycles on its RTL, and expected same-cycle reuse to bring that to 9. The base RTL is
release 1.1's, and the base's own bench run that way (``make workload-entries ENTRIES_SIZES=14
ENTRIES_TESTS=workload_full WORKLOAD_FULL_ARGS=+returns_left=7``) parks 11 cycles at 14 entries,
as ``workload_refill`` does on the base RTL. The bench also reports a new word that reached stage L
with all 14 entries of its bank in use, the condition that the ECO changes. The figure of 10 is not
reproduced, so the ECO's one cycle leaves the park at 10, one over the goal.

Where the park comes from
-------------------------

``make park-probe`` (``tools/sim.mk``) runs one test of the ECO's bench with ``eco/park_probe.sv``
bound into every park pipeline. The probe prints each atomic that leaves stage L at age 7 or more
with the age at which it reached L and the cycles it waited there for an entry, a slot or the FP32
adder. It judges nothing, and the target fails only when a run does not pass. The runs below are at
14 entries, with seeds 1 to 6 (``PROBE_SEEDS``) for the refill workload:

========================= =============== =============== ================= ========================
RTL                       refill, odd     refill, even    hold-back case    late atomics (refill)
                          seeds           seeds           (seeds 1, 2)
========================= =============== =============== ================= ========================
base (``ECO_RTL=rtl``)    11              12              12                head waits 5 for an entry
patched (``eco/``)        10              11              11                head waits 4 for an entry
patched, early free       7               7               12                none leaves L at age 7
========================= =============== =============== ================= ========================

On the patched RTL the first atomic of a new word reaches L at age 4, the uncontended age, and
waits up to 4 cycles for its entry, so it parks at 10. At even seeds a second atomic of the bank
reaches the intake in the same cycle from the other port and parks one cycle later, at 11. The
bench's runs use seed 1, which gives the 10 that ``signoff/pending`` lists. The base RTL waits one
cycle more in each case, so the reuse gains exactly the cycle that it was meant to gain. In the
hold-back case the head waits up to 5 cycles (11). Before the window opens, while the bench fills
the tables, heads wait up to 17 cycles (parks of 23 and 24), which the figure does not count.

The wait is set by the sequencer, which frees an entry only when the last return of its job leaves
the first stage of the return path. The return ALU, the output register and its skid hold up to
three returns behind it, and when the return crossbar holds the bank's offer back, that stage
stalls too. The freeing therefore follows the crossbar by several cycles, and a word started at
seven returns left at the ports reaches L first.

The patched RTL with early free is an experiment only. The sequencer frees the entry at the first
read of the entry's last job, since the job registers take every field that a return needs when
the job starts:

.. code-block:: sh

    cp -r build/eco/src/rtl build/early_free_rtl
    sed -i 's/{N{job_done \&\& entry_done}}/{N{job_first \&\& walk_read \&\& entry_done}}/' \
        build/early_free_rtl/amo_replay_seq.sv
    make park-probe ECO_RTL=build/early_free_rtl PROBE_SEEDS="1 2 3 4 5 6"
    make eco-bench ECO_RTL=build/early_free_rtl ECO_BENCH_DIR=build/eco_bench_early_free

``workload_refill`` then parks 7 cycles at every seed. Every run of ``make eco-bench`` ends in
``BENCH PASS`` with no failed entry reuse check, and the target fails on two of its own verdicts:
the refill park meets 9, so its row in ``signoff/pending`` would have to go, and no new word waits
at a full table while a return is held back, so the hold-back case loses the condition that it was
written for. Its park stays at 11 in that run and 12 when it runs alone, now from atomics that reach
L at age 9 and 10 without waiting there. They have waited in the top's request ports, where the
case's malformed requests fill the reject registers while the crossbar holds them back. This change
moves the sequencer's ``free``, which the specification and the ECO's plan keep as the end of the
job, and lets a later entry of the same word close while the earlier job still walks. Its gate
patch, proof and the park pipeline's model were not made, and it is not part of release 1.2.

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
