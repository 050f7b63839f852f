Defects of release 1.2
======================

Two defects were found in release 1.2's base after its first release run (release-5), one in the
RTL and one in the flow that writes the hand-off views. Both were mended in one change, and the top
was laid out for it (route-15), then once more from its clock tree on (route-16), after the first
release run of the change found the flat clock skew over its limit. The bank's RTL, layout and views
did not change.

A read that meets the assertion of rst_n
----------------------------------------

The register block loaded a read's data with ``rst_n ? value : reset_answer``, where ``rst_n`` is the
top's synchronized reset. The synchronizer's output is cleared asynchronously by the reset port, so
when ``rst_n`` falls just before the edge that takes the read's data, the select changes inside the
sampling window of all 32 flops. Each bit can take the count's bit or the reset answer's bit, or go
metastable, and since the read data has no reset and the acknowledge rises at that edge either way,
the bridge hands the mixture to ``csr_rdata``. The interface's section Resets allows only the whole
normal value or the whole reset answer.

The select is now a register that samples the synchronized reset at every edge (commit
``4a4bf37``), so the decision is taken once, at the edge before. The reset rule then answers reads
until the third ``clk`` edge after ``rst_n`` rises, one edge later than before, and the interface and
the specification give that edge.

A two-state simulation cannot show the fault. The four-state reset bench got a run,
``rst_n_in_read``, that asserts ``rst_n`` 0.05 ns before the capture edge of a read and holds the
synchronized reset at X from then until 0.05 ns after the edge. Each run took about a second:

=============================================== ============================================================
RTL                                             ``rst_n_in_read``
=============================================== ============================================================
read data selected by the synchronized reset    FAIL: ``TAKEN`` (11) read ``0...0x0xx``, bits 3, 1 and 0 at X;
                                                ``STATUS`` read ``0...0xx``, bits 1 and 0 at X
read data selected by ``answer_normally``       PASS: both reads return the normal value whole
                                                (``0x0000000b`` and ``0x00000002``)
=============================================== ============================================================

Two limits of the run are known. The simulator takes an X condition of ``if`` as false, so a reset
that selected the read data through ``if`` and ``else`` in place of ``?:`` would pass it. An X window
at the edge before the capture makes the new register X and then the read data too, although in
silicon that register has a whole cycle to settle. That case is left out.

Other registers without a reset that take the synchronized reset as data were looked for in a
flattened elaboration of the top (Yosys, every flop kept as a plain register). The forward cone of
the synchronized reset up to the next registers reaches 192 register groups. Besides the banks'
``reset_n`` flops, which are loaded with 0 at every edge of the reset, those without a reset are the
entries of the replay arbiter's output queue and of the two return lanes' queues, which load under
enables that the gated readys feed. Their counts are reset, so no value that they take at the
assertion is read. The register block's read data is no longer in the cone.

On the new RTL the landing checks' function step (``signoff run signoff/salinas_amo.toml --only
lock,design,bench,coverage,mutants``) passed: 16 of 16 bench runs, 100% of lines and 99.8% of
branches, mutants 93.3% (28 of 30) and 100% in control logic, with the two survivors listed in the
README (bit 24 of the read data, and the inverted write clock of one park-store memory).

The top's hand-off abstract
---------------------------

The views script wrote every abstract with ``-bloat_occupied_layers``, which writes one obstruction
over the die on each layer that holds any shape. The top's M7 straps and pins gave its abstract
``OBS LAYER M7 ; RECT 0 0 577.152 246.78``, which covers every reserved M7 track and the M7 pins.
The checks of the reserved tracks read the routed DEF, and nothing read the LEF that is handed over.

``make handoff-tracks`` now reads the handed-over top LEF, and fails when an M7 pin or obstruction
shape overlaps the 32-nm wire of a reserved track. On route-15's top, three ways of writing the
abstract were compared:

==================================================== ========== ==================================================
Abstract of route-15's top                           Size       ``handoff-tracks``
==================================================== ========== ==================================================
every layer in use closed (the flow before)          small      FAIL: the M7 obstruction 0 0 577.152 246.78
                                                                covers all 3,006 reserved tracks
every shape, bloat factor 0                          106 MB     PASS, 4,329 M7 shapes; 1.7 million M1 rectangles
M7 shapes, every other layer in use closed (the      356 KB     PASS, 4,329 M7 shapes
flow now)
==================================================== ========== ==================================================

On small test layouts, any bloat factor from 1 to 10 merged two wires on the free tracks either
side of a reserved track into one rectangle that covered it, so the shapes are written unbloated.
The top's abstract now names M7 as open (``ABSTRACT_OPEN_LAYERS`` in its flow settings): M1 to M6
and the six threshold implants are closed over the die, as before, and M7 holds the straps, the
pins and the M7 wiring as they are. ``make handoff-tracks-bad`` adds an M7 obstruction over the
reserved track at x = 288.592 um to a copy, and the check fails on it and names it.

The top's M4 and M6 pins still lie under the obstructions of their closed layers, as they did in
every earlier abstract.

Layout and sign-off
-------------------

``make all`` at commit ``988a5cb`` synthesized the top again (26,546 cells by synthesis' count,
6,500 registers) and laid it out from its floorplan (route-15). The bank's stages did not run again.
The routed timing of the repair stage gave +64.4 ps of setup at SS and +11.2 ps of hold at FF, with
nothing to repair, and the detailed router ended with 0 violations. A clean clone of commit
``988a5cb`` rebuilt both levels, and its DEF, GDS, LEF and Liberty files of both levels are byte for
byte those of the working build.

Both levels then ran their whole sign-off on the working build (signoff-10), the top with
``--record``, which renewed its figures in ``runs/signoff.csv``::

    SIGNOFF PASS amo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salinas_amo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ==================== ==================== ====================
Figure                              ``amo_bank``         ``salinas_amo``      release-5's top
=================================== ==================== ==================== ====================
setup at SS                         +30.7 ps             +64.4 ps             +91.8 ps
hold at FF                          +10.4 ps             +11.2 ps             +12.6 ps
worst data transition at SS         58.4 ps              61.0 ps              61.8 ps
clock transition at TT              20.5 ps              23.0 ps              22.7 ps
static IR drop                      0.360%               0.520%               0.520%
cells from synthesis (sign-off)     23,590               26,538               26,489
cell area                           5,837.8 um2          10,345.3 um2         10,418.1 um2
wire length                         0.212 m              1.175 m              1.198 m
power                               28.1 mW              239.3 mW             239.5 mW
=================================== ==================== ==================== ====================

The bank's figures are release-5's. The top's worst setup path runs from a return lane's page
register to a page-table count (``u_page_table.entry_count[21]``), and its worst data transition at
SS is at a bank's input pin, ``u_bank2/in1_data[18]``, 61.0 ps against that pin's own limit of
61.8 ps.

Flat skew of the new top
------------------------

release-6 (``runs/release.rst``) ran ``make signoff`` in a clean clone of route-15, and every step
passed but the targets check, on the flat ``clk`` skew at SS: 128.9 ps against the specification's
125 ps, from 377.0 ps at a register of ``u_bank3`` to 505.9 ps at the page table's generation
registers, behind their clock gates. release-5's top had reached 485.1 ps. The new run's tree puts
the top's registers later (5,061 of 6,566 clock pins over 490 ps, median 493 ps), while the bank
pins, balanced to the latest of them at 238 to 244 ps, left the banks' registers where they were.
A bank's own tree from its pin is 186 to 230 ps at SS by its view, shorter than the top's tree
behind the bank pins, so the banks' earliest registers led the top's latest by more than the limit.

The post-tree step of the top (``flow/salinas_amo/bank_clocks.tcl``) now balances the bank pins to
one target: the median arrival of the top's registers less a bank's mean insertion from its pin
(``BANK_CLOCK_INSERTION``, 215 ps at SS from the bank's sign-off), with the leaf buffer of each pin
free to take the RVT and LVT flavours of each size as well, within 35 ps of transition at the pin.
On route-15 in a timing session, the RVT flavours moved a pin by up to 25 ps. In the new run
(route-16, from the tree on) the step read a latest bank pin of 257.5 ps, a median of 6,455 top
registers of 500.2 ps and a target of 285.2 ps, and gave each pin an RVT buffer (BUFx4 to BUFx24)
that lands it 9.6 to 13.6 ps before the target, the nearest that the sizes reach.

``make all`` with the new step (commit ``772e1f7``) laid the top out again from its tree. Its whole
sign-off (signoff-11, with ``--record``) passed, flat timing of both levels (flat-9) passed the
skew, and every project check passed on that build:

=================================== ==================== ==================== =====================
Figure                              route-15             route-16             limit
=================================== ==================== ==================== =====================
top setup at SS (sign-off)          +64.4 ps             +56.8 ps             >= 0
top hold at FF (sign-off)           +11.2 ps             +11.1 ps             >= 0
top worst data transition at SS     61.0 ps              60.3 ps              the pin's, 70 ps
flat ``clk`` skew at SS             128.9 ps             113.5 ps             125 ps
flat ``clk`` skew at FF             83.0 ps              76.9 ps              125 ps
flat insertion at SS                98.7 to 505.9 ps     99.9 to 507.2 ps     750 ps
flat setup at SS, hold at FF        +30.7, +10.4 ps      +30.7, +10.4 ps      >= 0
into a bank at SS, setup and hold   +165.3, +186.6 ps    +160.5, +161.7 ps    >= 0
out of a bank at SS, setup and hold +178.1, +94.5 ps     +153.0, +93.2 ps     >= 0
into a bank at FF, hold             +90.5 ps             +81.3 ps             >= 0
=================================== ==================== ==================== =====================

The flat insertion's earliest figure counts every clock, and 99.9 ps is ``reg_clk``'s; the ``clk``
skew runs from 393.6 ps in ``u_bank2`` to 507.2 ps in ``u_bank6``, so the banks' registers now set
both ends. The later bank clock costs the paths out of a bank 25 ps of setup at SS and those into a
bank 25 ps of hold at SS and 9 ps at FF, all with margins of 80 ps or more. ``make targets``,
``scan-shift`` (19 chains), ``reset-four-state``, ``grade-layers`` and its bad copies,
``handoff-tracks`` (4,397 M7 shapes off the 3,006 tracks) and its bad copy, and ``workload-routed``
(2.000, 2.000 and 6; 2.000, 2.000 and 7) passed on the working build. The whole sign-off of the
bank is signoff-10's, since its layout did not change.

The top then passed ``signoff run --release`` on the same build, with an ``--out`` of its own::

    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
