Closure of both levels
======================

These runs took the layouts of signoff-4 to the ports over the channels and to clock trees built
behind their gates first. Each layout was built by ``make final top-views`` at 8 threads with the
seed pinned, and judged by ``signoff run signoff/LEVEL.toml --only slack,electrical`` with an
``--out`` of its own before the whole runs.

North and south ports
---------------------

signoff-4 left 31 pins of the top over the grade's 70 ps at SS, all on the nets of the north and
south ports::

    fail slew/func/SS: 31 pins over; worst rebuffer1191/A 0.0910 ns (at most 0.07)

The pins stood over the banks, a bank's height of M7 from the spine, and the rows stopped 5.1 um
from each bank, which left none in the 10.08-um channels. The first stage of each such net stood in
the spine, 85 um from its pin. The rows now stop 2 um from each bank, where the top grid's halo ends,
and each channel has rows 6.08 um wide. The pins stand over the channels on free M7 tracks, and
``flow/salinas_amo/channels.tcl`` gives each north and south port other than the clocks a BUFx6f
at its pin and two more down the channel. The tree builder puts the first buffer of ``clk`` and
``reg_clk`` in the channel's top row by itself. The change was reviewed as the design review's F1
to F7, before the layout run. F1 (the pin placer takes only the first free track of each group)
and F3 (chains on unread inputs) were fixed before route-5.

=========== ============================================= ============ ========== ======== =======
Run         Layout                                        Slew at SS   Setup      Hold     Clock
                                                          over 70 ps   at SS      at FF    jogs
=========== ============================================= ============ ========== ======== =======
signoff-4   pins over the banks                           31, 91.0 ps  +72.0 ps   +7.9 ps
route-5     pins over the channels, spine trunks free     2, 76.5 ps   +71.3 ps   +11.8 ps
route-6     trunks held to M4-M7                          0            +51.2 ps   +11.5 ps 57
route-7     trunks held to M4-M5                          6, 78.0 ps   +40.4 ps   +11.8 ps 8
route-8     M4-M7, clock trees routed first               0            +51.2 ps   +11.5 ps 57
route-9     M4-M6, clock trees routed first               0            +12.3 ps   +12.0 ps 11
route-10    route-9 with the bank clock pins balanced     0            +29.5 ps   +11.5 ps 16
=========== ============================================= ============ ========== ======== =======

The two pins of route-5 lay on one spine trunk segment, ``spine_420_east_3``, which the router had
laid over M2 to M4 in short pieces for its 41 um::

    spine_420_east_4_repeater/A             0.070000    0.076457   -0.006457 (VIOLATED)

Holding the trunks to M4 and above cured the slew, but the trunks' taps then took the spine's
vertical M7 tracks, and the clock trees stepped between M6 tracks through M5 and M4 (the clock
jogs column, pieces of 0.04 to 0.15 um that ``make grade-layers`` fails). Holding the trunks to M4
and M5 left M7 to the clocks but not enough room for the taps. M4 to M6 passes every transition
and leaves 11 pieces (16 in route-10) in the gated trees of the top near x = 178 to 192 um,
y = 124 to 128 um::

    grade_layers: FAIL clknet_0__09081_ has 0.120 um on M4 at 190.368 127.488, away from its pins

Routing the clock trees first did not move them, so they come from the global routes' guides.
They are mended below, in `Clock wire off the clock layers`_.

Clock trees behind the gates
----------------------------

The bank's tree of signoff-4 put its 53 clock gates at 147 to 220 ps and padded each gated branch
to the ungated registers at 322 to 337 ps, about four buffers behind each gate::

    [WARNING CTS-0927] clk reaches a clock gate or divider 188.6 ps before its last register.
    [WARNING CTS-0928] By the timer the registers of clk lie 83.9 ps apart, over all ways and edges

``flow/common/gated_trees.tcl`` now builds each gate's branch first, and the tree from the clock
port after it (``-clk_nets``), which counts the time behind each gate. Trials on the placed
layouts, which changed nothing else:

=================================== ================ ================ ==============
Bank tree                           Latency (ps)     Gate lead (ps)   Timer (ps)
=================================== ================ ================ ==============
one pass (signoff-4)                322.1 - 337.3    188.6            83.9
gated branches first                215.4 - 237.2    161.5            69.1
gated first, -max_skew 15           260.9 - 276.8    166.9
=================================== ================ ================ ==============

At the top, ``-may_skew 0`` changed nothing, and ``-max_skew 15`` spread the bank clock pins
further (285 to 300 ps against 228 to 239) and raised the top's latest register by 62 ps, so both
levels keep ``-max_skew 30``.

Flat timing of route-6 (flat-2, ``func`` only, at SS and FF) then gave:

=========================== ============ ============
Figure                      flat-1       flat-2
=========================== ============ ============
setup at SS                 +24.5 ps     +24.1 ps
hold at FF                  +11.3 ps     +10.1 ps
insertion at SS             703.5 ps     492.5 ps
path skew, gates included   259.6 ps     200.4 ps
register spread, SS         146.9 ps     125.9 ps
register spread, FF                      74.0 ps
=========================== ============ ============

The path skew of ``report_clock_skew`` counts the clock gates' enable checks, whose gate leads its
registers by its own branch, and the specification counts the skew over register and SRAM clock
pins. Flat timing now takes the latest late arrival less the earliest early one over those pins of
each clock, with no credit for the shared part of the tree, and reports the path skew besides. An
attempt to drop the gates from ``report_clock_skew`` by disabling their enable arcs gave reports
that timed register outputs as clock pins, and was taken back.

Bank clock pins
---------------

flat-3 (see the flat timing record) missed the skew at SS by 0.1 ps, 125.1 ps from 366.0 ps in
``u_bank2`` to 491.2 ps in the top's page table. The top's tree reached the clock pins of ``u_bank2``
and ``u_bank3`` at 228.5 ps and the other six at 235.3 to 239.0 ps (placed estimate, SS, without
derates). Each bank pin has a leaf buffer of its own, so ``flow/salinas_amo/bank_clocks.tcl`` now
resizes that buffer after the tree is built, to bring each pin within 2 ps of the latest one, and
the repair after the tree follows::

    bank clocks: u_bank2 from clkbuf_leaf_2_clk, BUFx12f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, -0.1 ps before the latest pin
    bank clocks: u_bank3 from clkbuf_leaf_3_clk, BUFx12f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, 1.2 ps before the latest pin

The pins then lie at 237.0 to 239.0 ps. On route-10, flat timing of ``func`` alone (flat-4) gave a
skew of 115.7 ps at SS and 72.4 ps at FF, and setup of +24.1 ps at SS. The top's own setup at SS
rose to +29.5 ps, since the banks in the second column now capture a little later.

Whole sign-off
--------------

The bank's layout with the gated branches first left three M4 violations at the east memory's pin
edge, on one net, after 64 rounds of the full route::

    [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.
    fail rules/Metal_Spacing/M4: 2 ... VDD and net17898 at 127.722 29.076 um

The repair stage now takes the nets of the router's last violations out and routes them again with
the other nets standing, and ``net17898`` came out clean. Both levels were then run whole, in both
modes, with ``--record``. The table gives the bank's signoff-5 and the top's signoff-6, the run of
route-10 (the top's signoff-5, on route-9, also passed, at +12.3 ps and +12.0 ps):

=========================== ==================== ====================
Figure                      ``amo_bank``         ``salinas_amo``
=========================== ==================== ====================
verdict                     SIGNOFF PASS         SIGNOFF PASS
checks passed               28                   29
setup at SS                 +24.1 ps             +29.5 ps
hold at FF                  +10.1 ps             +11.5 ps
worst data transition, SS   54.1 ps              61.0 ps
IR drop                     0.415%               0.523%
power                       28.3 mW              240.8 mW
cells (synthesis)           23,105               25,764
=========================== ==================== ====================

The top's setup fell from +72.0 ps at signoff-4 to +12.3 ps with the trunks held to M4-M6 (route-8
against route-9), and rose to +29.5 ps with the bank clock pins balanced. The project's scan shift through every chain, four-state reset
simulation, workload on the routed netlists, bad-layout case of the layer check and the floorplan
checks pass on these layouts, and so do flat timing and the targets check (flat-5 in the flat timing
record). The layer check itself failed on the 16 pieces above, which the next section mends.

Clock wire off the clock layers
-------------------------------

Each of the 16 pieces lay where a clock gate's root net changed M6 tracks by one track, beside
another tree wire on M6, mostly just west or east of an M7 supply pair. The tree builder gives the
top's tree nets a double-spaced rule (64 nm on M6), so a tree wire may not take the track next to
another one, and the router made the one-track step on M5 and M4 (near ``clknet_0__09079_``)::

    M6 191.488 125.184 195.100 125.216    (clknet_0__09079_)
    M5 195.072 125.184 195.096 125.212
    M4 195.072 125.184 195.192 125.208
    M6 195.164 125.248 196.512 125.280
    M6 195.200 125.120 195.744 125.152    (clknet_2_1__f__09066_, the wire beside it)

Three layouts were tried:

=========== ================================================ ========== ========== ======== ========
Run         Layout                                           Pieces     Setup SS   Hold FF  Flat
                                                                                            skew SS
=========== ================================================ ========== ========== ======== ========
route-10    double-spaced trees (signoff-6)                  16         +29.5 ps   +11.5 ps 115.7 ps
route-11    every tree net single-spaced                     0          +36.2 ps   +10.9 ps
route-12    route-11, faster held spine drivers              0          +36.2 ps   +10.9 ps 126.6 ps
route-13    route-10, off-layer nets rerouted single-spaced  0          +29.0 ps   +11.5 ps 116.9 ps
=========== ================================================ ========== ========== ======== ========

route-11 built every tree net without the rule. The pieces went, but six spine pins missed the slew
limit by up to 2.2 ps at SS, on root repeaters that drive both trunks and on two taps into banks 2
and 3, whose nets are held from the routed repair::

    spine_106_tap_190_repeater/A            0.070000    0.072157   -0.002157 (VIOLATED)

The repair stage now gives such a held driver the next faster flavour of its cell, which keeps its
footprint and wires, and route-12 passed every transition. Flat timing of ``func`` (flat-6) then
put the tree's last register at 500.8 ps against 485.7 ps, and the skew at SS at 126.6 ps, over the
specification's 125 ps. The double-spaced rule was kept.

route-13 mends the pieces on the routed layout. The repair stage takes each tree net with wire off
the clock layers, drops its rule and routes it again with the double-spaced tree nets within
0.2 um of the pieces. The counts went from 16 pieces in 8 nets to 7 in 3 and to 3 in 1, where
``clknet_1_0_0__09066_`` stepped again a few microns away each time. From the third round the
signal nets within 0.2 um are routed again too, on new global routes, and the fourth round found
no piece::

    eco: round 3, 3 pieces of clock tree wire off the clock layers in 1 nets, routed again with single spacing with 30 beside them: ...
    grade_layers: ok non-leaf clock wire on M6 and M7 but for pin-access stubs
    grade_layers: PASS

Slack and transition pass at every corner on route-13 (``--only slack,electrical``), and flat timing
of ``func`` (flat-7) gives +24.1 ps of setup at SS, +10.1 ps of hold at FF, and a skew of 116.9 ps
at SS and 73.2 ps at FF. The whole sign-off of this layout is the release run.

Reset crossings
---------------

The functional reset entry was run once as scheme ``reset`` (``signoff run`` on a copy of the
configuration, ``--only crossings``)::

    FAIL  crossings    5 of 6 items passed, 59 s
        fail reset/rst_n: reg_rst_n to u_reg_bridge.csr_ack: stage 1 of 2 (u_reg_bridge.csr_ack)
        must feed one flip-flop of its own clock and nothing else, and feeds csr_ack,
        u_reg_bridge.csr_ack, reg_rst_n to u_reg_bridge.request: stage 1 of 2 ... and 2150 more

The scheme wants the raw reset to reach only synchronizer chains. The specification asks for
assertion without waiting for a clock, so that no port takes a transfer from the moment its reset
falls, and the kit's scan flops have no asynchronous clear. The raw reset therefore reaches the
ports' gates and, through each synchronizer's held output, the next state of every register in
its domain as data, 2,150 and more of them, which the scheme cannot describe. The entry stays
``other``, with that reason, and the bench's reset runs and the four-state simulation test it.

Surviving mutants
-----------------

The mutants check of the top catches 28 of 30 mutants (4 more were proved to change no output) and
20 of 20 in control logic. The new reset runs kill no more of the two survivors, and neither can be
killed by a behaviour that a run of bench length reaches:

- Mutant 15 holds bit 24 of ``u_reg_block.read_data`` at 0. Only the six event counters can set
  that bit, each starts at 0 after ``rst_n`` and gains at most 2 a cycle, and no port presets one,
  so the bit needs 2\ :sup:`23` cycles after a reset. The longest run is 30,078 cycles.
- Mutant 21 inverts the write clock of bank 6's prefix memory. Its write inputs all come from
  registers on the rising edge, so the falling-edge write stores the same word. Only a read of the
  word at the edge of its write could differ, and the pipeline never reads a slot while it can be
  written. A probe in a copy of the RTL counted 11,495 reads and 3,563 writes of that memory, and
  no same-edge read and write of one word in any of the 24 memories over all 15 runs. A copy with
  the mutant applied passed all twelve runs of the main bench.

Both stay surviving, with the argument in the design review as M1 and M2.

The bank's own run of the check (release-4) left three survivors, each a gap in the bench:

- Mutant 20 holds bit 3 of one step of the FP32 combine adder's leading-zero count at 1. Where the
  sum's leading one lies at bits 4 to 11, the result comes out 2\ :sup:`8` too small. No pair of the
  bench cancelled that deeply. The generated FP32 cases now hold 24 pairs that cancel to every depth
  from bit 3 to bit 25 of the sum, and one across an exponent step, run in every bank through both
  adders (3,232 pairs in place of 3,040).
- Mutant 25 holds bit 6 of entry 8's tail at 0 where a join reads it, so a join to a word whose
  newest atomic sits in park slot 64 or above writes its link 64 slots low. Only bank 3's entries 0
  to 3 had been joined from such slots. ``+test=capacity`` now joins every table entry of every bank
  from slots up to 125, nine rounds of 14 words a bank, and checks one L2 operation a word and the
  returns against one serial order.
- Mutant 92 holds bit 3 of one intake entry's age at 0. The intake-age groups of
  ``+test=pipeline`` sent four same-word FP32 adds, whose last leaves the intake at age 7. Each group
  now sends five, so the last reaches age 9 in every entry, and the bound on ``PARK_MAX`` rises from
  12 to 14.

Each change was seen to fail on copies of the RTL with the mutation in bank 0 and to pass on the
RTL, as the comments above them say. mutants-1 is ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` at commit ``7c90c9d``, each level with an ``--out`` of its own:

=============== ======================== ======================== =========================
Level           release-4, all, control  mutants-1, all, control  Survivors in mutants-1
=============== ======================== ======================== =========================
``amo_bank``    93.3% and 95.0%          100% and 100%            none
``salinas_amo`` 93.3% and 100%           93.3% and 100%           15 and 21, as before
=============== ======================== ======================== =========================

::

    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Coverage did not move (bank 100% of lines and branches, top 100% and 99.8%). The added runs take
about 3 us more of simulated time. The new tests also ran on the synthesized netlists of route-14,
where sign-off's gatesim check passed at both levels (24 of 24 items each, run with ``--only
gatesim`` and an ``--out`` of its own). signoff-9 is the whole sign-off of each level at commit
``895ed0a`` on the route-14 build, with the new bench, one level at a time::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its timing, power and layout figures are those of release-4.

With the new capacity block placed ahead of the page-count checks, the top's mutant 11 (the page
table's count compared with zero) survived, because returns that take two from a count in one
cycle can step past 64 depending on the return ports' timing. The block now comes last and the
mutant is caught again, but that page-count check depends on the timing of the returns ahead of
it. The intake-age check is a lower bound on ``PARK_MAX``, so a fault that raises ages is not
caught by it.

Compare points on random cycles
-------------------------------

Sign-off's rtl check of the top compared 7 of its 24,480 points by 64 random runs of 20,000 cycles
and not by proof: ``u_reg_block.read_data[4:0]`` and the ``ready_q`` register of each request port.
Its log shows the per-register proof giving up on these seven after 3,000 conflicts each (no
counterexample). Their cones share 32 inputs, the page table's ``entry_valid`` bits, and all read
its free count, which the RTL wrote as a loop of additions. Synthesis rebuilt that count, with the
comparison against the pages a request needs, as one adder tree of its own that shares no inner
node with the RTL's sum. The synthesis setting for provable logic gave the same netlist byte for
byte, so the cause was in how the RTL was written.

The count is now written as a tree of one-bit adders, which synthesis keeps (commit ``ebc6791``).
A miter of the old loop against the tree proved them equal, and a copy with a broken tree failed
it. The top's synthesis went from 25,772 to 25,816 cells on the same netlist before placement. The
rtl check then proved all 24,480 points, 6,499 of 6,499 register next states and 439 of 439
outputs, with no random run, and the bench, coverage, mutants, design and equiv checks passed on
the new RTL and its layout. signoff-7 repeated the proof on route-14.
