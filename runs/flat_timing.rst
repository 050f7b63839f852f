Flat timing across the levels
=============================

flat-1 is ``make flat-timing`` on the netlists and parasitics of the bank's signoff-3 and the
top's signoff-3: the top's final netlist linked with the bank's, each of the eight bank copies
annotated from the bank's SPEF by its instance path, one session for each mode and corner in
``sta``, 4 sessions in 32 minutes, each under 8 GB. Every loaded net was annotated. It passed.

============ ========== ========= ================ ================= ============== ===========
Mode, corner Setup      Hold      Into a bank,     Out of a bank,    Insertion      Skew
                                  setup and hold   setup and hold    (ps)           (ps)
============ ========== ========= ================ ================= ============== ===========
func, SS     +24.5 ps   +29.4 ps  +201.0, +160.3   +186.5, +87.4     133.0 - 703.5  259.6
func, FF     +300.9 ps  +11.3 ps  +708.1, +76.5    +710.5, +43.0     69.6 - 383.9   134.0
shift, SS    +1429 ps   +27.2 ps                                     133.0 - 703.5  259.6
shift, FF    +1666 ps   +7.9 ps   +9458, +76.5     +9461, +43.0      69.6 - 383.9   134.0
============ ========== ========= ================ ================= ============== ===========

Insertion counts the clock pins of both clocks; ``reg_clk`` reaches its registers at 133.0 to
159.0 ps at SS, and ``clk`` at 556.6 to 703.5 ps, the earliest in ``u_bank0`` and the latest in
``u_bank3``. The skew is the largest that ``report_clock_skew`` gives over both clocks, with the
derates of the grade on the parts of the tree that two registers do not share.

The targets check then failed on the skew alone: 259.6 ps at SS and 134.0 ps at FF against the
specification's 125 ps. The insertion stays under 750 ps. Each bank's registers spread about 84 ps
by its own timer after its tree (``CTS-0928``), mostly behind its clock gates, which the tree
reaches 208 ps before its last register (``CTS-0927``), and the top's tree is balanced to the
arrival that the banks' views carry. Closing it needs a bank tree held to a tighter skew across its
gated branches, and a top tree balanced on flat timing. Timing itself passes flat in both modes at
both corners.

The script was seen to fail on the top's SPEF given for the banks, which stopped at the SPEF's
design name, and on the routed bank's SPEF with the placed bank's netlist, which left 20,160 bank
nets unannotated.

flat-3
------

flat-3 is ``make flat-timing`` on the netlists and parasitics of signoff-5 of both levels, with the
clock trees built behind their gates first and the top's ports over the channels. Its skew is that
of the specification: over the register and SRAM clock pins of each clock, the latest late arrival
less the earliest early one, with no credit for the shared part of the tree. The path skew of
``report_clock_skew``, which counts the clock gates' enable checks, is given beside it.

============ ========== ========= ================ ================= ============== ====== ======
Mode, corner Setup      Hold      Into a bank,     Out of a bank,    Insertion      Skew   Path
                                  setup and hold   setup and hold    (ps)           (ps)   skew
============ ========== ========= ================ ================= ============== ====== ======
func, SS     +6.0 ps    +28.1 ps  +105.3, +209.4   +161.1, +63.3     121.7 - 491.2  125.1  203.3
func, FF     +256.2 ps  +10.1 ps  +678.2, +88.7    +695.4, +40.5     73.4 - 308.4   76.9   118.6
shift, SS    +1326 ps   +28.1 ps                                     121.7 - 491.2  125.1  203.3
shift, FF    +1596 ps   +10.1 ps                                     73.4 - 308.4   76.9   118.6
============ ========== ========= ================ ================= ============== ====== ======

At SS ``clk`` reaches its registers from 366.0 ps (``u_bank2``) to 491.2 ps (the top's page
table), and ``reg_clk`` from 121.7 to 147.0 ps. The targets check then failed on the skew at SS
alone, by 0.1 ps, and passed every other figure. The top's tree reaches the clock pins of
``u_bank2`` and ``u_bank3`` at about 228 ps and the other banks' at 235 to 239 ps, so balancing
those two pins to the rest is the next fix. Setup at SS is +6.0 ps flat, on the path from
``scan_in[3]`` to the scan input of the first flop of ``u_bank1``'s chain, which the functional mode
still times, now that the scan ports stand in the east channel.

flat-4 and flat-5
-----------------

flat-4 timed ``func`` alone on route-10, the top with its bank clock pins balanced (closure record),
from its ``--only slack,electrical`` run. flat-5 is ``make flat-timing`` on signoff-6 of the top and
signoff-5 of the bank, the layouts of the README, and the targets check passes on it.

============ ========== ========= ================ ================= ============== ====== ======
Mode, corner Setup      Hold      Into a bank,     Out of a bank,    Insertion      Skew   Path
                                  setup and hold   setup and hold    (ps)           (ps)   skew
============ ========== ========= ================ ================= ============== ====== ======
func, SS     +24.1 ps   +27.9 ps  +173.8, +199.3   +167.8, +70.1     122.5 - 485.7  115.7  199.7
func, FF     +296.4 ps  +10.1 ps  +678.7, +88.4    +697.6, +39.9     74.0 - 301.7   72.4   115.9
shift, SS    +1424 ps   +27.9 ps  +8924, +199.3    +8918, +70.1      122.5 - 485.7  115.7  199.7
shift, FF    +1658 ps   +10.1 ps  +9429, +88.4     +9448, +39.9      74.0 - 301.7   72.4   115.9
============ ========== ========= ================ ================= ============== ====== ======

At SS ``clk`` now reaches its registers from 370.0 ps (``u_bank5``) to 485.7 ps (the top's page
table). flat-4 gave the same ``func`` figures.

flat-base-3
-----------

``make flat-timing`` on base-3 (release 1.2's base with spare cells): the top's and the bank's
parasitics and netlists from their whole sign-off runs of base-3 (copies of their output folders,
since the runs after them write the same layouts' results into the same folders). Every loaded net
was annotated, and each session took 8 to 9 minutes.

============ ========== ========= ================ ================= ============== ====== ======
Mode, corner Setup      Hold      Into a bank,     Out of a bank,    Insertion      Skew   Path
                                  setup and hold   setup and hold    (ps)           (ps)   skew
============ ========== ========= ================ ================= ============== ====== ======
func, SS     +30.7 ps   +29.9 ps  +77.2, +177.7    +146.0, +81.7     up to 485.1    111.4  181.6
func, FF     +302.0 ps  +10.4 ps  +607.9, +84.1    +677.7, +39.0     up to 307.8    75.5   107.9
shift, SS    +1373 ps   +29.9 ps  +8827, +177.7    +8896, +81.7      up to 485.1    111.4  181.6
shift, FF    +1629 ps   +10.4 ps  +9358, +84.1     +9428, +39.0      up to 307.8    75.5   107.9
============ ========== ========= ================ ================= ============== ====== ======

The earliest insertion read 0.0 ps, from the spare flops, whose clock pins are tied; the
insertion measure now leaves ``spare_*`` out (the skew figure already counted only clocked
registers). The shift session at SS of flat-eco-1, run again after the change, reads an earliest
insertion of 100.4 ps.

flat-eco-1
----------

``make flat-timing`` on the patched layout before the top's ECO sign-off: the base's top (from its
base-3 sign-off run) with the patched bank of eco-1, whose netlist and parasitics come from
``signoff run signoff/amo_bank_eco.toml --only electrical,frozen,slack``. Every loaded net was
annotated.

============ ========== ========= ================ ================= ============== ====== ======
Mode, corner Setup      Hold      Into a bank,     Out of a bank,    Insertion      Skew   Path
                                  setup and hold   setup and hold    (ps)           (ps)   skew
============ ========== ========= ================ ================= ============== ====== ======
func, SS     +30.0 ps   +29.9 ps  +77.4, +177.6    +146.0, +81.6     up to 485.1    111.4  181.6
func, FF     +302.0 ps  +10.4 ps  +608.0, +84.1    +677.7, +38.9     up to 307.8    75.5   107.9
shift, SS    +1373 ps   +29.9 ps  +8827, +177.6    +8896, +81.6      100.4 - 485.1  111.4  181.6
shift, FF    +1629 ps   +10.4 ps  +9358, +84.1     +9428, +38.9      up to 307.8    75.5   107.9
============ ========== ========= ================ ================= ============== ====== ======

Against flat-base-3 the patch moves flat setup at SS by -0.7 ps (the bank's own worst path) and
every other figure by at most 0.2 ps; flat hold (+10.4 ps at FF) and the skew's margin to its
bound of 125 ps (13.6 ps at SS) do not move. The shift session at SS of this run stopped in its skew step, because the flat
timing script was edited while the run went on; it was run again on its own with the edited script
(``FLAT_MODES=shift FLAT_CORNERS=slow``), which passed, and its row is that run's.
