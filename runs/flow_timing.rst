Flow timing against sign-off
============================

Up to release 1.0 the flow timed the slow and fast corners together, with the worse derate of both
on each side, and extracted the routed wires with the router's own extraction. Its routed repair
stage therefore repaired slew and capacitance only and left setup and hold to sign-off. This record
compares the flow's endpoint slacks with sign-off's on the same layouts, finds the cause of each
difference, and describes the routed timing and repair that replaced that session.

Comparison
----------

``flow/common/endpoints.tcl`` writes every endpoint's worst setup slack at SS and hold slack at FF
as the flow's own session reads them, for a saved stage and a mode. Sign-off's slack sessions
(``signoff run ... --only slack,electrical``) write theirs into ``timing/MODE/CORNER/sta.tsv``.
``scripts/timing_beside.py`` pairs the two and lists the 20 worst endpoints of either side. The
whole lists are in ``runs/timing_beside/``: ``before.txt`` for the layout of release 1.0 and
``after.txt`` for route-14 (see ``runs/runs.rst``), the latter written by ``make timing-beside``.

Before, on the layout of release 1.0
------------------------------------

Slacks in ps. "Widest" is the largest difference over the endpoints listed, which are the 20 worst
of either side.

============= ===== ============= ============ ========= ============== =========
Level         Mode  Check         Sign-off     Flow      Widest         Flow after
                                                                        the tree
============= ===== ============= ============ ========= ============== =========
``amo_bank``  func  setup at SS   +24.1        +18.0     14.7           +24.1
``amo_bank``  func  hold at FF    +10.1        +7.7      2.7            +9.9
``amo_bank``  shift setup at SS   +5,737.5     +5,712.8  37.5           +5,735.3
``amo_bank``  shift hold at FF    +10.1        +7.7      2.7            +9.9
top           func  setup at SS   +29.0        +15.7     52.5           -80.5
top           func  hold at FF    +11.5        +10.2     7.4            +10.1
top           shift setup at SS   +1,424.1     +1,338.2  90.0           +1,194.9
top           shift hold at FF    +11.5        +10.2     7.4            +10.1
============= ===== ============= ============ ========= ============== =========

Causes
------

Each candidate was tried by changing that one thing in the flow's session on the same layout.

Derates of both corners in one session
  With one corner loaded and that corner's derates, the bank's setup went from +18.0 to +18.8 ps
  and its hold from +7.7 to +10.2 ps, and the top's from +15.7 to +19.8 ps and from +10.2 to
  +11.7 ps. Hold at FF had taken the slow corner's late derate (1.09 in place of 1.05) on the
  capture clock, and setup at SS the fast corner's early derate (0.93 in place of 0.95).

Extraction
  The router's extraction gives more wire capacitance than OpenROAD's with the same rules file and
  via resistances: over the bank's 42,973 nets the ratio has a median of 1.134 and a mean of 1.158,
  while resistance agrees (0.981). Its ``-cc_model`` (3, 10), ``-context_depth`` (5),
  ``-coupling_threshold`` (0.1 fF) and extraction versions changed the median by at most 0.05. With
  sign-off's own parasitics read into the one-corner sessions, the bank read +24.0 ps of setup and
  +10.0 ps of hold (sign-off +24.1 and +10.1), and the top +28.6 and +11.5 ps (+29.0 and +11.5).

Port budgets against the reference pin
  Outputs still differed with sign-off's parasitics: the top's shift-mode outputs by 84.3 ps and
  its ``scan_out`` bits in func mode by 46 to 52 ps. Their output delays count from the mean clock
  arrival, through a ``-reference_pin``. The router's timer takes the early arrival at that pin for
  the capture, 396.5 ps against 477.7 ps for the launch at the same pin (rsp1_valid in shift mode),
  while OpenROAD, and so sign-off, takes the late arrival for both. The reference pins themselves
  are registers at the mean arrival in both, and differ between the two timers only among registers
  of equal arrival.

Bank views, clock propagation and uncertainty
  These agree. The top's slow corner reads the bank's slow view and its fast corner the fast view
  in the flow as in sign-off, clocks are propagated in both, and the uncertainties are the SDC's.
  With the derates and parasitics above set right, hold matched sign-off to 0.1 ps at every
  endpoint listed.

Change
------

The grade takes a session's derates from its single corner when only one is loaded
(``CORNERS=slow`` or ``CORNERS=fast``), as sign-off names its role. The routed timing of the flow
(``flow/common/routed_timing.tcl``) runs in OpenROAD, one session a corner and mode, on the
stage's DEF: it extracts with the platform's rules, then reads the constraints, so that the port
budgets count from the extracted tree, and writes each endpoint's slack. OpenROAD stands in for
the router there because of the extraction and the reference-pin capture above.

The routed repair stage now runs:

1. the router's session of release 1.0 (clock wire off the clock layers, slew and capacitance),
   which writes ``5_4_eco``,
2. the routed timing at SS in both modes,
3. setup repair in a session that loads the slow corner alone, on the routed timing's parasitics,
   where an endpoint is under ``ECO_SETUP_MARGIN`` (0 ps), then the incremental global route and
   detailed route of the changed nets (``5_5_eco_setup``),
4. the routed timing at FF in both modes,
5. hold repair in a session that loads the fast corner alone, where an endpoint is under
   ``HOLD_SLACK_MARGIN`` (10 ps), routed the same way (``5_route``),
6. the routed timing at SS and FF in both modes, for the record.

Before routing, placement, the clock tree and global routing still repair in sessions with both
corners and the worse derates, which leaves them some margin for the wires to come.

The grade now also sets a maximum fanout of 32 (derived in the specification's section on the
grade), and the sign-off configurations hold the constraints to it. On route-14 sign-off's
electrical check reads at most 31 loads at the bank and 32 at the top, both on clock tree leaves
(``clkbuf_leaf_1__06900_`` and ``clkbuf_leaf_110_clk``).

After, on route-14
------------------

route-14 is the working build of commit ``3716b69``, with the page table's written-out free count,
the fanout limit and the new repair stage. Its netlists and layouts are byte for byte those of
the earlier commits of this change, and signoff-7 is sign-off's whole run of each level on it.

============= ===== ============= ============ ========= ============== =========
Level         Mode  Check         Sign-off     Flow      Widest         Flow after
                                                                        the tree
============= ===== ============= ============ ========= ============== =========
``amo_bank``  func  setup at SS   +25.7        +25.7     0.0            +34.7
``amo_bank``  func  hold at FF    +11.3        +11.3     0.0            +10.0
``amo_bank``  shift setup at SS   +5,679.7     +5,679.7  0.0            +5,623.0
``amo_bank``  shift hold at FF    +11.3        +11.3     0.0            +10.0
top           func  setup at SS   +11.0        +11.0     0.0            -73.7
top           func  hold at FF    +12.4        +12.4     0.0            +10.1
top           shift setup at SS   +1,264.0     +1,264.0  0.0            +1,193.9
top           shift hold at FF    +12.4        +12.4     0.0            +10.1
============= ===== ============= ============ ========= ============== =========

The routed timing lists the same endpoints as sign-off and reads every one of them within 0.05 ps
(0.0 to one decimal). A first version read the kit's clock gate views as they are. Their arcs from
``CLK`` to ``GCLK`` are conditioned on ``ENA`` or ``SE``, and with ``SE`` held at 1 in shift mode the
timer passed no clock edge through a gate. The routed timing then left 9,936 of the bank's 13,856
shift-mode endpoints untimed, the mean clock arrival of the port budgets moved, and the bank's
shift-mode outputs and scan inputs read 5.4 ps off sign-off's. The routed timing now reads copies
of the sequential libraries without that condition (``flow/common/icg_liberty.py``, written into
``build/liberty/gates``).

After the clock tree
--------------------

The flow's own session after the tree reads the top's setup up to 110 ps worse than the routed
sign-off. The 20 worst endpoints after the tree are almost all outputs (``scan_out``) and the scan
inputs of the banks, which count from a reference pin. The columns below follow the top's worst
endpoints in func mode through the stages of route-14: after the tree and after global routing
and its repair on estimated wires with both corners, then on the routed layout with the router's
extraction, first with both corners and then with the slow corner alone, and last the routed
timing, which is sign-off's.

=================== ======= ======= ======= ======= =======
Endpoint (top,      Tree    Global  Routed  Routed  Routed
setup at SS, func)          route   both    slow    timing
=================== ======= ======= ======= ======= =======
``scan_out[2]``       -73.7   -55.0   -17.5   -11.3   +27.1
``scan_out[3]``       -49.1   -60.4   -17.7   -11.5   +30.3
``scan_out[0]``       -41.3   -92.7   -33.2   -26.9   +11.0
notice_valid          -36.2   +44.7   +77.5   +86.9   +85.2
``scan_out[7]``       -28.0   -43.5    -6.1    +0.7   +51.8
bank 1 scan_in[0]     -26.5   +37.8  +102.8  +108.2  +106.2
bank 1 scan_in[1]     -16.1   +44.7  +102.7  +108.2  +104.9
``scan_out[4]``       -13.2   +14.0   +45.0   +51.9  +102.8
``scan_out[6]``        +2.5   -77.8   -17.4   -10.5   +38.8
port 0 ready_q        +61.0   +45.2   +55.3   +59.8   +68.9
port 1 ready_q        +61.6   +45.8   +55.8   +60.3   +69.3
read_data[4]          +64.6   +82.2   +89.6   +92.3  +102.1
read_data[5]          +75.3   +61.7   +69.9   +72.6   +83.3
=================== ======= ======= ======= ======= =======

"Routed both" and "Routed slow" are the flow's own session on the routed layout, with the router's
extraction and both corners or the slow corner alone. The routed timing equals sign-off's
(signoff-7). The endpoints are the worst after the tree, with the two ports' ``ready_q`` and two
bits of the register block's ``read_data`` beside them.

From the tree to global routing the endpoints moved by -80 to +81 ps: the global route stage's
repair rebuffered these long paths across the spine, and its estimates follow the global routes.
Detailed routing and the router's extraction then added +31 to +65 ps on the outputs and scan
inputs and +7 to +10 ps on the registers, one corner's derates +3 to +9 ps, and the routed timing
+9 to +11 ps on the registers (OpenROAD's extraction) and +38 to +51 ps on the outputs (the
extraction and the late capture at the reference pin). The bank inputs and ``notice_valid``, which
count from a reference pin at their launch only, moved by -3 to -2 ps in that last step. Most of
the difference after the tree is therefore in the view and not in the layout. At the bank, whose
worst endpoints are register paths in the FP32 adders, the same steps read +34.7, +13.8, +19.1,
+19.5 and +25.7 ps at its worst endpoint after each stage.

Repair
------

On route-14 the routed timing found no setup endpoint under 0 ps and no hold endpoint under 10 ps
at either level, so steps 3 and 5 changed nothing (``eco timing: no setup endpoint under 0 ps in
the routed timing, nothing to repair``).

The repair sessions were tried once on the bank with a setup margin of 40 ps (``ECO_SETUP_MARGIN=40``
on the make command line, outside the build's stages). The routed timing put 14 endpoints under
40 ps. The setup session resized 27 cells (21 of them to a faster threshold) and routed the 89
changed nets again with no violation left, and the routed timing then read setup at +41.9 ps
(from +25.7) and hold at +7.5 ps (from +11.3), one endpoint under 10 ps. The hold session first
inserted 515 buffers, because the repair also padded the endpoints that met the margin narrowly.
With ``-hold_missed_only`` it inserted one, and hold read +11.0 ps, setup still +41.9 ps. The
trial's layouts were not kept.

Not checked
-----------

The flow before routing still times both corners together with the router's timer, so its figures
after the tree and after global routing stay pessimistic, and the outputs read worse there by the
reference-pin capture. Its clock gate views are the kit's, so in shift mode the registers behind
clock gates are not timed before routing. The repair sessions of the routed stage are the
router's, with the same two differences from the routed timing. They act only where the routed
timing finds an endpoint under its margin, and the routed timing runs again on their result, but
a repair can still choose its cells by the router's view. No repair ran on route-14.
