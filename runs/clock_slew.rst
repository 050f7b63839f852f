Clock-path slew
===============

The grade limits transition to 40 ps on every pin of the clock network (``set_max_transition
-clock_path``) and to 70 ps elsewhere. Sign-off's electrical check does not hold the clock network
to the clock-path limit, and neither does the open timer's own slew report. ``make clock-slew``
(``scripts/check_clock_slew.tcl``) walks each routed level's clock network from the clock sources
through buffers, inverters and clock gates to register and macro clock pins, and holds every pin,
drivers and loads alike, to the limit that the constraints set, at SS in the ``func`` and ``shift``
modes. The two modes gave the same figures in every run below. The first version of the check followed
buffers, inverters and clock gates but not the clock inverters (``CKINVDC``) of the top's tree, and
failed the top because the clock reached cells that it did not follow; it follows them since commit
``96a5d02``.

Runs
----

=============== ================================ ============ ================ ========================================
Run             Layout                           Level        Pins over 40 ps  Worst
=============== ================================ ============ ================ ========================================
clock-slew-1    commit ``13d61c6``, x1 gates     bank         96               50.6 ps, ``clkbuf_0__06884_/A``
clock-slew-1    commit ``13d61c6``, x1 gates     top          91               58.8 ps, ``clkbuf_0__09069_/A``
clock-slew-2    x3 gates (commit ``6e333ea``)    bank         8                73.2 ps, ``clkbuf_2_0__f__06858__18723/A``
clock-slew-3    branches of buffers alone        bank         0                35.9 ps
clock-slew-3    branches of buffers alone        top          4                47.3 ps, ``clkbuf_4_0_0_clk/A``
clock-slew-4    gates moved, 60-um tree wires    top          10               42.3 ps, ``clkbuf_leaf_102_clk/A``
clock-slew-5    route-17 (commit ``517da62``)     bank         0                35.9 ps, ``clkbuf_leaf_101_clk/A``
clock-slew-5    route-17 (commit ``517da62``)     top          0                35.3 ps, ``clkbuf_leaf_0__09047_/A``
=============== ================================ ============ ================ ========================================

clock-slew-1 is the failing input that the check was first run on: the layouts of commit
``13d61c6``, rebuilt from a clean build folder. Every pin over the limit was a clock gate's output
or the input of the root buffer of its branch. The flow's repair stage had counted 98 slew
violations on that bank and 92 on that top, and left them.

Causes and changes
------------------

**The x1 clock gate.** A gate drives the root buffer of its branch, a ``BUFx12f`` (2.34 fF at its
input at SS) or larger. The x1 gate rises in 45.6 ps into 2.88 fF at SS, so even 0.3 um from
its root buffer it gave 42.6 ps. With the routed wires of clock-slew-1 and the gates swapped in the
timer alone, the worst gate outputs were:

==== ============ ============
Gate Bank (ps)    Top (ps)
==== ============ ============
x1   50.9         58.8
x2   28.1         31.9
x3   22.1         24.8
x4   19.4         21.4
x5   18.7         20.3
==== ============ ============

The RTL's clock gate became the x3 cell (commit ``6e333ea``), 0.11 um wider than the x1.

**Inverters copied out of a branch.** The stock flow copies each inverter of the clock network out to
its loads, after the hook that builds the gates' branches. In clock-slew-2, one branch of the bank
had been built with an inverter at its root and another before its leaves; the second became six
copies, all driven by the first: 73.2 ps at their inputs. At the top, the same clock tree stage, run
alone on the placed top, gave 271 slew violations on its estimate, the worst 114 ps at copies of an
inverter before the leaves. The branches are now built of ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` alone, at both levels.
With that, the bank passes (clock-slew-3).

**The top's long trunks and far gates.** In clock-slew-3 the top's tree had cells 84 to 99 um apart
on its trunks (47.3 ps at a ``BUFx12`` 91.5 um from its ``CKINVDCx14``, 41.0 ps at 99.4 um), and
one clock gate 21.1 um from its root buffer (42.1 ps). The top's gates now move onto their root
buffers before the tree from the clock port is built, and that tree keeps its cells at most 60 um
apart.

**Small buffers driving leaf buffers.** In clock-slew-4 a ``BUFx4`` drove nine leaf buffers,
42.3 ps at their inputs. The top's post-tree step now sizes each cell of the tree up, in its family
and flavour, until no pin of its net passes 32 ps on the placement's estimate. On the placed top it
resized 29 cells in two rounds and left 31.9 ps as the worst estimate. Routing had read 3 to 11 ps
more than that estimate on the tree's nets of clock-slew-3.

**A detour on a spine net.** The new placement of the top hung a tap repeater on the spine net
``spine_188_east_3``, whose route then ran 101.6 um between pins 53 um apart. Sign-off's electrical
check failed its two repeater inputs at 82.5 and 80.0 ps against 70 ps on the layout of commit
``6a50da3``, and the repair stage, which had already given the driver its fastest flavour, left them.
The repair stage now routes such a held net again on a new global route (commit ``517da62``), and
counted no slew violation after it on route-17.

route-17 is the layout of both levels at commit ``517da62``; the bank is the same DEF as at commit
``0683a95``. clock-slew-5, from ``make clock-slew`` on it::

    clock_slew: ok amo_bank func slow: 8172 clock pins on 752 nets, worst 35.9 ps at clkbuf_leaf_101_clk/A, none over the clock-path limit
    clock_slew: ok amo_bank shift slow: 8172 clock pins on 752 nets, worst 35.9 ps at clkbuf_leaf_101_clk/A, none over the clock-path limit
    clock_slew: ok salinas_amo func slow: 8324 clock pins on 910 nets, worst 35.3 ps at clkbuf_leaf_0__09047_/A, none over the clock-path limit
    clock_slew: ok salinas_amo shift slow: 8324 clock pins on 910 nets, worst 35.3 ps at clkbuf_leaf_0__09047_/A, none over the clock-path limit

clock-slew-1, on the layouts of commit ``13d61c6``::

    clock_slew: FAIL amo_bank func slow: 8354 clock pins on 843 nets, worst 50.6 ps, 96 over the clock-path limit
    clock_slew:   clkbuf_0__06884_/A 50.6 ps, limit 40 ps
    clock_slew:   u_order_table.g_entry\[0\].u_key_gate.u_cell/GCLK 50.6 ps, limit 40 ps
    clock_slew: FAIL salinas_amo func slow: 8036 clock pins on 766 nets, worst 58.8 ps, 91 over the clock-path limit
    clock_slew:   clkbuf_0__09069_/A 58.8 ps, limit 40 ps
    clock_slew:   u_page_table.gen_page\[5\].u_gate.u_cell/GCLK 58.7 ps, limit 40 ps

The check runs at SS only, where the kit's transitions are largest; TT and FF are not checked.

Sign-off of route-17
--------------------

signoff-12 is ``signoff run signoff/amo_bank.toml --record`` and ``signoff run
signoff/salinas_amo.toml --record`` in the working build of commit ``517da62``, each alone; the
``record`` check is not applicable in a recording run. The bank's run without ``--record`` before it
failed on ``record`` alone: wire length 215,553 um against the recorded 211,070 um (2.1%), from the
new gates and branches. Verdicts and the electrical and slack lines::

    SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        36 of 36 items passed, 136 s
    SIGNOFF PASS salinas_amo: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   19 of 19 items passed, 228 s
    PASS  slack        45 of 45 items passed, 235 s

Setup at SS is +28.0 ps in the bank and +66.7 ps at the top, hold at FF +10.8 ps and +12.2 ps, and
the worst data transition at SS 57.0 ps (``_25477_/C``) and 67.1 ps
(``spine_228_east_4_repeater/A``). The top's sign-off on the layout of commit ``6a50da3`` had
failed ``electrical`` on the detour above, and its ``mutants`` check had ended in an error, the
bench not starting ("Text file busy" on the tool's own start script); run again alone with ``--only
mutants``, that check passed at 93.3% and 100%, and it passed within signoff-12.

Flat timing and project checks of route-17
------------------------------------------

flat-10 is ``make flat-timing`` on signoff-12's netlists and parasitics: setup +28.0 ps at SS and
hold +10.8 ps at FF, ``clk`` insertion 114.8 to 482.4 ps at SS, and flat skew 104.0 ps at SS and
67.8 ps at FF in both modes (113.5 ps and 76.9 ps on route-16). ``make targets`` then passed::

    targets: ok SLVT 5.0% of 42606 cells (L 3089, R 37382, SL 2135)
    targets: ok SLVT 5.9% of 72774 cells (L 4459, R 64042, SL 4273)
    targets: ok static drop of bank and top 0.903%, at most 2.5%
    targets: flat func at slow, skew 104.0 ps, insertion 114.8 to 482.4 ps
    targets: PASS

``make clock-slew``, ``scan-shift`` (``SCAN_STAGE=6_final``), ``reset-four-state``,
``park-contention``, ``grade-layers``, ``grade-layers-bad``, ``handoff-tracks``,
``handoff-tracks-bad`` and ``workload-routed`` each passed on route-17, run one by one as
``make signoff`` runs them. ``workload-routed`` gave 2.0, 2.0 and 6 for the workload and 2.0, 2.0
and 7 for ``workload_full``; the top's hand-off LEF has 6,242 M7 shapes, none on a reserved track.
