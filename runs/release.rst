Release 1.0
===========

The release was built by ``make signoff`` from a clean clone of commit ``cc8f5a2`` with an empty
build folder, at 8 layout threads, with nothing else running on the machine. ``make signoff`` builds
both levels, runs the whole sign-off of the bank and of the top, and then the project's own checks
of the routed levels.

First attempt
-------------

release-1, from a clean clone of commit ``97fadb6``, passed the bank and failed the top on one
check, ``record``::

    fail setup_slack_ns: 0.086494, recorded as 0.029544 (within 0.025)
    fail wire_length_um: 1.2323e+06, recorded as 1.1953e+06 (within 2.39e+04)
    SIGNOFF FAIL salinas_amo (not signed off): 29 passed; failed: record

Its top had 26,052 cells from synthesis, where the recorded one had 25,764. The synthesis rule
tested for the bank's slow Liberty while make read its files, before the bank was built, so a
build from an empty folder synthesized the top with the bank as a black box. A build that already
held the view, as the working build folder did, synthesized it against the view. The top now always
reads the view, which the Makefile builds first (commit ``cc8f5a2``). The run was stopped during
flat timing, and its figures are not release figures.

Release run
-----------

release-2 rebuilt every stage. Its netlists and DEF files of both levels are byte for byte those of
the working build of the same commit (route-13 for the top).

=================================== ==================== ==================== =====================
Figure                              ``amo_bank``         ``salinas_amo``      README before
=================================== ==================== ==================== =====================
verdict                             SIGNOFF PASS, 29     SIGNOFF PASS, 30
setup at SS                         +24.1 ps             +29.0 ps             +24.1 and +29.5 ps
hold at FF                          +10.1 ps             +11.5 ps             +10.1 and +11.5 ps
worst data transition at SS         54.1 ps              61.0 ps              54.1 and 61.0 ps
clock transition at TT              21.0 ps              22.8 ps              21.0 and 22.8 ps
static IR drop                      0.415%               0.523%               0.415% and 0.523%
power                               28.3 mW              240.8 mW             28.3 and 240.8 mW
cells from synthesis                23,105               25,764               23,105 and 25,764
die area                            11,647 um2           142,430 um2          same
SLVT share of placed cells          6.8%                 5.6%                 6.8% and 6.5%
mutants caught, all and control     93.3% and 95.0%      93.3% and 100%       93.3% and 100% (top)
lines and branches covered          100% and 100%        100% and 99.8%       100% and 99.8% (top)
=================================== ==================== ==================== =====================

The top's setup at SS is 0.5 ps below the README's, which came from signoff-6 on route-10, the
layout before the clock wire was rerouted. Its SLVT share fell from 6.5% to 5.6%, read by the
targets check of this run. The other figures match.

The bank's sign-off and the top's sign-off both end in ``SIGNOFF PASS``::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks then ran on the routed levels:

=============================== ======================================================================
Step                            Result
=============================== ======================================================================
``scan-shift`` (routed)         2 chains of the bank and 19 of the top shifted, 0 failed
``reset-four-state``            both resets, ``rst_n`` alone and ``reg_rst_n`` alone pass, 0 unknown
``grade-layers``                PASS at both levels, non-leaf clock wire on M5-M6 and M6-M7
``grade-layers-bad``            the check failed on both bad copies and named every fault
``flat-timing``                 setup +24.1 ps at SS, hold +10.1 ps at FF, insertion 486.9 ps at SS,
                                skew 116.9 ps at SS and 73.2 ps at FF, the same in both modes
``targets``                     PASS at both levels
``workload-routed``             2.000 taken and 2.000 returned a cycle, park at most 6 cycles,
                                12.5% of each in every bank, and the three reset runs pass
=============================== ======================================================================

The run ended with ``signoff: every step passed`` after 83 minutes and 25 seconds.

Release bars
------------

After release-2, each level was run once more on the same build with ``signoff run --release``, which
applies the release bars and fails any open item, each with an ``--out`` of its own and one at a
time. ``signoff/pending`` has no row. The project's landing checks (``.ci/run``) ran on a clean
clone of ``cc8f5a2`` beside the bank's run (11 passed, 0 failed, 18 minutes), and ``make handoff``
beside the top's (31 files and ``MANIFEST.csv``, exit 0)::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 14 minutes and the top's 45, longer than in release-2 because the landing
checks and the hand-off ran beside them. The hand-off manifest marks the tree as changed, since
``make all`` had redrawn the top's routed picture in ``runs/``, the only file of the clone that
differed from the commit. That picture is the one now in ``runs/``.

``runs/signoff.csv`` still holds the figures of signoff-5 (bank) and signoff-6 (top), written with
``--record``. The ``record`` check of release-2 and of both release-bar runs found every figure of
this build within its bounds of them, so the file was not written again.

Release 1.1, first attempt
--------------------------

release-3 was ``make signoff`` from a clean clone of commit ``07ebaa1`` with an empty build folder,
at 8 layout threads, with nothing else running. It rebuilt both levels in under 30 minutes, and
its netlists, DEF files, GDS files and timing views of both levels are byte for byte those of
route-14, on which signoff-7 ran. The run was stopped during the bank's sign-off, because both
whole sign-offs, the project's checks and the release bars would not have finished in the time
left. Its figures are not release figures. Flat timing and the targets check were then run on the
working build of route-14 instead (flat-8), after the other project checks had run there:

=============================== ======================================================================
Step on route-14                Result
=============================== ======================================================================
``scan-shift`` (routed)         2 chains of the bank and 19 of the top shifted, 0 failed
``reset-four-state``            both resets, ``rst_n`` alone and ``reg_rst_n`` alone pass
``grade-layers``                PASS at both levels
``grade-layers-bad``            the check failed on both bad copies and named every fault
``workload-routed``             ``workload`` 2.000, 2.000 and 6, ``workload_full`` 2.000, 2.000 and
                                7, and the three reset runs pass
``flat-timing`` (flat-8)        setup +12.2 ps at SS (``scan_out[0]``), hold +11.3 ps at FF,
                                insertion 473.2 ps at SS, skew 113.0 ps at SS and 76.7 ps at FF, the
                                same in both modes
``targets``                     PASS at both levels, SLVT 3.0% and 7.5% of placed cells, static drop
                                0.390% and 0.521%
=============================== ======================================================================

Release 1.1
-----------

release-4 was ``make signoff`` from a clean clone of commit ``acad5d1`` with an empty build folder,
at 8 layout threads, with nothing else running on the machine. It rebuilt both levels in 26
minutes, and its netlists, DEF files, GDS files and bank views are byte for byte those of route-14,
on which signoff-7 and signoff-8 ran. The clone's tree stayed clean, pictures included. The whole
run ended with ``signoff: every step passed`` after 110 minutes and 49 seconds (15 minutes for the
bank's sign-off, 32 for the top's, 38 for the project's checks, of which flat timing took 30).

=================================== ==================== ==================== =====================
Figure                              ``amo_bank``         ``salinas_amo``      README before
=================================== ==================== ==================== =====================
verdict                             SIGNOFF PASS, 29     SIGNOFF PASS, 30
setup at SS                         +25.7 ps             +11.0 ps             same
hold at FF                          +11.3 ps             +12.4 ps             same
worst data transition at SS         61.6 ps              69.2 ps              same
clock transition at TT              20.5 ps              22.9 ps              same
fanout                              31                   32                   same
static IR drop, worse rail          0.390%               0.521%               same
power                               28.2 mW              239.8 mW             same
cells from synthesis                23,488               26,377               same
die area                            11,647 um2           142,430 um2          same
SLVT share of placed cells          3.0%                 7.5%                 same
mutants caught, all and control     93.3% and 95.0%      93.3% and 100%       same
lines and branches covered          100% and 100%        100% and 99.8%       same
=================================== ==================== ==================== =====================

Every figure matches signoff-7 and signoff-8. The bank counts 29 checks where signoff-7 counted
28, because ``record`` does not judge a run that writes the record::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks then ran on the routed levels:

=============================== ======================================================================
Step                            Result
=============================== ======================================================================
``scan-shift`` (routed)         2 chains of the bank and 19 of the top shifted, 0 failed
``reset-four-state``            both resets, ``rst_n`` alone and ``reg_rst_n`` alone pass
``grade-layers``                PASS at both levels
``grade-layers-bad``            the check failed on both bad copies and named every fault
``flat-timing``                 setup +12.2 ps at SS (``scan_out[0]``), hold +11.3 ps at FF,
                                insertion 473.2 ps at SS, skew 113.0 ps at SS and 76.7 ps at FF, the
                                same in both modes
``targets``                     PASS at both levels, SLVT 3.0% and 7.5% of placed cells, static drop
                                of bank and top together 0.911%
``workload-routed``             ``workload`` 2.000, 2.000 and 6, ``workload_full`` 2.000, 2.000 and
                                7, and the three reset runs pass
=============================== ======================================================================

Each level was then run once more on the same build with ``signoff run --release``, each with an
``--out`` of its own and one at a time. ``signoff/pending`` has no row. ``make handoff`` ran beside
the top's run (31 files and ``MANIFEST.csv``, every row from commit ``acad5d1`` with a clean tree,
exit 0)::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 11 minutes and the top's 36. ``runs/signoff.csv`` holds the figures of
signoff-7 of both levels, written with ``--record``, and the ``record`` check of every run of
release-4 found this build within its bounds of them, so the file was not written again.

Dry run
-------

In a clean clone of commit ``155bdec`` with an empty build folder, ``make -n`` of ``signoff``,
``handoff``, ``all``, ``ci``, ``scan-shift``, ``reset-four-state``, ``grade-layers``,
``grade-layers-bad``, ``workload-entries``, ``workload-routed``, ``flat-timing``, ``targets``,
``timing-beside`` and ``model`` each exited 0 and only printed. Traced with ``strace -f -e
trace=execve``, ``make -n signoff`` and ``make -n handoff`` started make once, sh five times, Python
twelve times through the version manager's shims (reading the design files), and the version
queries of the synthesis, layout and equivalence tools once each. No sign-off, simulator, flow or
OpenROAD session started, and the build folder stayed empty. Before the change, ``make -n signoff``
ran the whole sign-off, because its recipe named ``$(MAKE)``.

The bank's whole sign-off of route-14 (signoff-7, with ``--record``) ended in ``SIGNOFF PASS`` with
28 checks passed. The top's, run before it, failed ``levels`` alone, since the bank's previous run
had failed ``record`` on the old figures. Run again on the same build (signoff-8)::

    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Release 1.2, first run
----------------------

release-5 is the first release run of release 1.2, in a clean clone with an empty build folder at
8 layout threads. ``make all`` at commit ``bbc17a8`` built both levels of the base in 33 minutes;
its netlists, DEF files and views are byte for byte base-3's. The clone then moved to commit
``f09d3ea``, which changes only the ECO's patch script, so no stage of the base had new inputs, and
``make signoff`` built the ECO (eco-2, byte for byte the working build's) and ran every step in 2
hours and 52 minutes, beside the landing checks for 19 minutes::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN amo_bank_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL salinas_amo_eco (not signed off): 27 passed; failed: record; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults

=============================== ======================================================================
Step                            Result
=============================== ======================================================================
flat timing, base               PASS: setup +30.7 ps, hold +10.4 ps, clk skew 111.4 ps at SS and
                                75.5 ps at FF, insertion 100.4 to 485.1 ps at SS
flat timing, patched layout     PASS: the same figures to 0.1 ps
scan shift                      every chain flushed: 2 in the bank, 19 in the top (16 through banks)
reset four-state                PASS
grade layers and the bad copy   PASS; the check failed on the bad copies and named every fault
targets, base and ECO           PASS at both levels (bank 58.3% utilization after routing)
``equiv-eco``                   EQUIVALENT
``workload-routed``             PASS: 2.000, 2.000 and 6; 2.000, 2.000 and 7
``workload-refill``             8 entries 2.000, 2.000 and 7; 14 entries 10 cycles, a listed miss
``eco-workload-routed``         PASS with ``workload_refill`` at 10 cycles, a listed miss
=============================== ======================================================================

The patched bank is open only on the two park goals that ``signoff/pending`` lists (10 and 11
cycles against 9). Its electrical check passes, with a worst data transition of 62.6 ps. The top's
ECO run failed ``record`` on one figure, ``power_mw``: 239.51 mW against the 14.80 mW recorded from
eco-1's run, in which ``levels`` had found no run of the patched bank and left the banks' power out.
The base top's figure is 239.50 mW.

The top's ECO configuration was run whole again on the same build with ``--record``, which renewed
``power_mw`` in ``runs/signoff.csv`` (239.51 mW) and moved no other figure (30 minutes)::

    SIGNOFF OPEN salinas_amo_eco (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

Its open items are all in ``signoff/pending``: the park goals, ``levels`` (the patched bank is
open on the same goals), ``frozen`` (a limit of the tool) and the goals on cells added, removed,
resized and moved, which have no figure without ``frozen``.

Release bars of release 1.2
---------------------------

On the same build, both levels of the base passed ``signoff run --release``, one at a time with an
``--out`` of their own (the bank in 11 minutes, the top in 28)::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO's configurations were then run under the release bars on the same build, at commit
``fff7d5c``, which changes only records, the park probe and the text of ``signoff/pending``. Each had
an ``--out`` of its own, the bank in 15 minutes, the top in 34::

    SIGNOFF FAIL amo_bank_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL salinas_amo_eco (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

The release bars take every open item as a failure. The bank fails only its two park goals (10 and
11 cycles against 9). The top fails the same goals and the four goals on cells added, removed,
resized and moved, which have no figure; ``frozen``, which stops with "frozen.start is the final
layout itself"; and ``levels``, since the bank's report says FAIL. Every other check of both passes,
DRC and LVS of the top among them.

A first run of the top's configuration under the release bars, on the working build rather than
this one, failed DRC and LVS as well ("amo_bank is not drawn as in its library"): that build's top
had been merged with eco-1's bank GDS before eco-2 was routed. It is not counted.

Release 1.2, second run
-----------------------

release-6 was ``make signoff`` in a clean clone of commit ``25db868``, with the register block's
mended read and the top's new abstract, at 8 layout threads. ``make all`` (run first, at commit
``988a5cb``, which differs only in records) rebuilt both levels byte for byte as the working build's
route-15. The landing checks ran beside it for 22 minutes. Both whole sign-offs passed, the top's
``record`` check against the figures that signoff-10 had recorded::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed but ``targets``, which failed on the flat ``clk`` skew at SS::

    targets: FAIL flat skew of func at slow 128.9 ps, over 125 ps
    targets: FAIL flat skew of shift at slow 128.9 ps, over 125 ps

=============================== ======================================================================
Step                            Result
=============================== ======================================================================
flat timing                     setup +30.7 ps at SS, hold +10.4 ps at FF; ``clk`` from 377.0 ps
                                (``u_bank3``) to 505.9 ps (the top's page table) at SS, skew 128.9 ps;
                                83.0 ps at FF
scan shift, reset four-state    PASS, the four-state runs with ``rst_n_in_read``
grade layers and the bad copy   PASS; the check failed on the bad copies and named every fault
``handoff-tracks`` and ``-bad`` PASS on the handed-over LEF (4,329 M7 shapes off 3,006 tracks); the
                                bad copy failed, naming the added rectangle
targets                         FAIL on the flat skew alone; SLVT 3.8% and 5.9%, static drop 0.360%
                                and 0.520%
``workload-routed``             PASS: 2.000, 2.000 and 6; 2.000, 2.000 and 7
=============================== ======================================================================

Both levels then passed ``signoff run --release`` on the same build, each with an ``--out`` of its
own (the top's run beside the steps above). The skew was mended on the working build afterwards
(``runs/defects.rst``, section Flat skew of the new top), and no clean-clone release run of that
layout was made.

