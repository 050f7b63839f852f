Spare cells in the base
=======================

base-1 and base-2 are the first builds of release 1.2's base: both levels with spare cells placed
after global placement, and the bank's synthesis holding the nets that a patch of the ordering
table taps. The RTL is release 1.1's.

Placement
---------

The first placement left every spare's supply pins open, because cells created after the floorplan
are joined to VDD and VSS only by a new ``global_connect``; the placed check failed with 770 open
supply pins. The floorplan and scan check then counted the spare scan flops as flops on no chain and
their tied scan enables as enables that ``scan_en`` does not reach. The spares script now joins the
supplies, and the check passes over ``spare_*`` cells, which it checks instead for tied inputs and
open outputs. The bank's focus clusters first found none of their nets, because the layout names bus
bits with escaped brackets (``free\[3\]``); with the pattern fixed they sit at the centroids of
68, 53 and 48 pins of the allocation cone and three smaller groups.

::

    spares: amo_bank, 341 spare cells in 38 clusters, and 44 tie cells holding their inputs
    spares: 1.45% of the 23593 synthesized cells, 0.89% of the 38326 placed
    spares: area 33.6 um2 with the tie cells, 0.29% of the core
    spares: leakage at the typical corner 1.03e-07 of 0.000418 for the level, 0.02%
    spares: utilization 54.2% with them, 53.9% without
    spares: 413 spare cells in 69 grid and 5 focus clusters, 41.3 um2       (top, placement log)

``runs/amo_bank_spares.png`` shows the bank's placed spares in green.

Routing of the bank
-------------------

base-1's bank routed with the flow's routed timing at +23.2 ps setup (SS) and +10.3 ps hold (FF),
and its whole sign-off failed one check, routing, on two items at one place::

    rules/Lef58SpacingEndOfLine/M4: inst:u_park_store.u_prefixes.u_macro and net18188 at 127.748 29.052 um
    rules/Metal_Spacing/M4: VDD and net18188 at 127.722 29.076 um

net18188 ties the prefix memory's ``wmask_in[48]`` high. The router reached the pin with a via on
the M5 track 36 nm inside the memory's edge, whose M4 enclosure ran into the end-of-line keep-out of
the memory's M4 supply bar, which starts 48 nm inside the edge. Release 1.1 reached the same pin from
the track 12 nm outside the edge. The router counted the route clean. base-2 keeps M5 off a strip
from 24 nm to 300 nm inside each memory's pin edge, so that a via can only land on the track
outside. Its flow's routed timing reads +64.2 ps setup and +10.6 ps hold.

base-2's whole sign-off of the bank (commit ``e2eb62c``) passed every check but one, record::

    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed      setup/func/SS 0.064174 ns
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  record       17 of 18 items passed      setup_slack_ns 0.064174, recorded as 0.02571 (within 0.025)
    SIGNOFF FAIL amo_bank (not signed off): 28 passed; failed: record

The record held release 1.1's figures. ``runs/signoff.csv`` now holds base-2's for the bank (setup
+64.2 ps, hold +10.6 ps, 23,590 synthesized cells, 5,788.6 um2 of cells, 28.1 mW). The sign-off
has not been run again since, so the bank of the base is not signed off yet.

Top
---

The top's worst data transition of release 1.1 (69.2 ps at ``spine_121_east_4_repeater/A``) was
read on release 1.1's layouts: the stage before it stood at 174.0 um after placement and at
164.8 um after the clock tree stage's legalization, which stretched its wire from 38 um to 50 um
beside a tap branch of 20 um. The spine's repeaters are now fixed in place from the clock tree stage
on. base-1's top, routed against base-1's bank views, read +44.2 ps setup and +11.1 ps hold in the
flow's routed timing. The top against base-2's bank views was routed but not signed off, so its
transition has not been read by sign-off.

base-3
------

base-2's clock-tree repair had replaced the driver of ``u_order_table.entry_free[4]``, so the
routed bank no longer had the net that the patch taps. base-3 (commit ``ea12109``) holds the 44
tap nets (``free``, ``entry_free`` and ``free_pick`` of each entry, ``found``, ``full``) under
``dont_touch`` from the floorplan on (``flow/amo_bank/keep_nets.tcl``); all 44 are in the routed
bank. The rest of the build is base-2's. The flow's routed timing of the bank reads +30.7 ps setup
and +10.4 ps hold; the worst setup path is in the park pipeline's FP32 adder, away from the held
nets, so the drop from base-2's +64.2 ps is the repair's different choices, not the held nets.

Whole sign-off of both levels on base-3's working build, commits ``ea12109`` to ``cb67680`` (the
later commits change the ECO, checks and documents, not the base's layout):

=============================== ======================== ========================
Figure (sign-off)               ``amo_bank``             ``salinas_amo``
=============================== ======================== ========================
Verdict                         SIGNOFF PASS (29 passed) SIGNOFF PASS (30 passed)
Setup at SS, hold at FF         +30.7 ps, +10.4 ps       +91.8 ps, +12.6 ps
Worst data transition at SS     58.4 ps                  61.8 ps (limit 63.2 ps)
Clock transition at TT          20.5 ps                  22.7 ps
Worst fanout                    30                       32
Static IR drop                  0.360%                   0.520%
Power                           28.1 mW                  239.5 mW
Cell area                       5,837.8 um2              10,418.1 um2
Synthesized cells               23,590                   26,489
=============================== ======================== ========================

The top's first run (with ``--record``) passed every check but ``levels``, which read the bank's
report of an earlier run of the same bank that had failed only ``record`` (the recorded setup slack
was base-2's). With the record renewed (``--only slack,record --record``) the bank's whole run
passed (``SIGNOFF PASS amo_bank: 29 passed``), and the top's whole run made again on it passed too::

    SIGNOFF PASS salinas_amo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst data transition, 69.2 ps in release 1.1 at a spine repeater's input, is now
61.8 ps at a bank input pin: the spine's repeaters stay where placement put them.
