Salinas-AMO integration notes
=============================

Salinas-AMO is delivered as one hard block for the L2 slice, 577.152 by 246.78
um in ASAP7. It holds eight hardened banks (``amo_bank``, 136.512 by 85.32 um)
in two rows of four about a horizontal spine, with a channel 10.08 um wide
between neighbouring bank columns. The block routes on M1 to M7, leaves one M7
track in three to you, and leaves M8 and above free. The Salinas-AMO
specification gives its floorplan and budgets, and the Salinas-AMO interface
gives its ports, registers and protocols.

.. note::

   **Figures of the current layout.** The die and bank sizes, the pin
   positions in the hand-off LEF and the insertion delays in section Clocks
   come from the routed layouts of both levels built from commit
   ``e348931``, the layouts of the top's signoff-6 and the bank's
   signoff-5.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of both levels. It builds whatever stage is missing or out of date
first, so it works from a clean checkout with the installed tools. Nothing in
``build/`` is committed. The README gives the state of sign-off, and until it
reports a signed-off build the views come from the best routed database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``LEVEL/LEVEL.gds``
     - layout. The top's GDS holds the banks' layout as well.
   * - ``LEVEL/LEVEL.lef``
     - abstract, with pins, supply straps and blockages. The top's abstract
       gives its M7 shapes as they are and blocks each other layer that it
       uses over the whole die. The bank's blocks each layer that it uses.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ``, ``_fast``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - ``LEVEL/LEVEL.v``
     - netlist without supply connections
   * - ``LEVEL/LEVEL.pg.v``
     - netlist with ``VDD`` and ``VSS`` connected to every cell
   * - ``LEVEL/LEVEL.spef``
     - parasitics of the routed level, for every corner
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - constraints of one mode (``func``, ``shift``) at one corner, as the
       timer holds them after reading the project's constraints
   * - ``constraints/``
     - the project's constraints of both levels and the grade script that
       they source
   * - ``MANIFEST.csv``
     - each file with the stage that made it, its size, its SHA-256 and the
       commit, flagged ``dirty`` when the working tree had changes

``LEVEL`` is ``salinas_amo`` for the block and ``amo_bank`` for the bank. You
need the bank's files only to time the block flat or to check it below the
top. The top's netlists instantiate ``amo_bank`` eight times and the bank's
netlists instantiate the park store's register file ``fakeregfile_128x64``
three times. Both netlists leave out the cells that have supply pins only
(taps, fill and decaps), which the GDS contains.

The platform's extraction rules hold one process corner, so each level has one
SPEF, extracted from the final DEF with those rules and with the via
resistances of the platform's RC settings. Use it at all three corners.

Each written SDC gives times in ps and loads in fF, the units of the kit's
Liberty. It carries the grade's derates for its corner and its limits of 70 ps
of transition and 32 loads a net, and its port delays
name a register of the level (``-reference_pin``), so it times the level only
with that level's netlist and SPEF. The constraints in ``constraints/`` select
the mode and corner from ``SIGNOFF_MODE`` and ``SIGNOFF_ROLE`` and call
``at_mean_arrival`` from the SDC helper of the installed sign-off command, so
they need that command to be read.

Placement and pins
------------------

Place the block in R0 or MX, with its origin on the GPU's grid of reserved M7
tracks (section Reserved M7 tracks). MY and R180 would move the reserved
tracks off that grid, because the die width is not 0.032 um plus a multiple
of 0.192 um. MX swaps the north and south edges.

The slice and L2 ports enter the spine from its ends. Every north and south
port stands over one of the three channels between the bank columns, which
are named west, middle and east here. Each such port other than the clocks
has a buffer in the channel's rows at its pin and repeaters down the channel
to the spine.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - M4, M6
     - within the height of the spine
   * - east
     - ``l2_req_*``, ``l2_rsp_*``
     - M4, M6
     - within the height of the spine
   * - north
     - ``mmu_valid``, ``mmu_notice[31:0]``
     - M7
     - over the west channel
   * - north
     - ``mmu_notice[63:32]``, ``clk``
     - M7
     - over the middle channel, ``clk`` at its middle
   * - south
     - ``csr_addr``, ``csr_wdata``
     - M7
     - over the west channel
   * - south
     - ``csr_req``, ``csr_write``, ``csr_ack``, ``csr_rdata``, ``reg_clk``,
       ``reg_rst_n``, ``rst_n``
     - M7
     - over the middle channel, ``reg_clk`` at its middle
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M7
     - over the east channel

The west and east pins alternate between M4 and M6. The north and south pins
lie on free M7 tracks, never on a reserved track or a supply strap. The
hand-off LEF gives the exact shape of every pin.

Reserved M7 tracks
------------------

The M7 tracks at x = 0.016 + 0.192k um from the die origin are yours over the
whole block. The block puts no wire, via or strap of any net on them, and
no pin or M7 blockage of the hand-off LEF covers them. Project checks hold
the routed layout and that LEF to this, and the layout to non-leaf clock
wire on M6 and M7 only.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at SS
and 0.77 V at FF). Its supply pins are its M7 straps, one VDD and one VSS
every 2.88 um, 400 single 32 nm wires over the full height of the die. The
hand-off LEF gives their positions. Feed every strap from your grid above at
intervals of 10 um or less.

The static IR drop from the supply pins to any cell may reach 2.5% per rail
over both levels, since their drops add. The bank has 1.0% (7.0 mV at TT) and
the top 1.5% (10.5 mV). The block's own check feeds each strap along its
whole length, so the drop along a strap between your feeds falls in the top's
share. At feeds 10 um apart it is about 2 mV (estimate).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - port
     - requirement
     - entry
   * - ``clk``
     - 800 MHz in ``func``, 100 MHz in ``shift``
     - north edge at the middle channel, then on M7 down to the spine and on
       M6 along it to the banks and the top's registers
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - south edge at the middle channel, then through the channel's rows to
       the register bridge near the middle of the spine

``reg_clk`` drives the register bridge alone, and ``clk`` everything else.
You may stop ``reg_clk`` between register accesses, because the ``clk``
domain does not need it, but keep it running while a reset is asserted
(section Resets). Both trees start in the middle channel's rows. Clock
transition inside the block is at most 40 ps.

The block's Liberty carries its clock insertion delay as the minimum and
maximum clock tree path from each clock pin. The figures below are those of
a rising edge at the smallest input transition of the table, without
derates, in the views of layout route-17. At an input transition of 40 ps
each figure grows by about 7.6 ps at SS. The top's tree balances its own
registers to the clock arrival inside the banks, which the bank's view
carries.

.. list-table:: Insertion delay in the Liberty views, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - pin
     - SS
     - TT
     - FF
   * - ``clk`` of the block
     - 387.4 to 433.8
     - 299.8 to 335.2
     - 249.2 to 282.1
   * - ``reg_clk`` of the block
     - 114.3 to 120.1
     - 87.7 to 92.4
     - 72.9 to 77.2
   * - ``clk`` of a bank
     - 184.6 to 211.3
     - 141.4 to 163.6
     - 118.0 to 137.9

The Liberty views hold no derates. Apply your chip's derates to their arcs,
or, for the project's own grade, those of the written SDC of the corner.

Port timing
-----------

Every port budget is the share of the period left to the logic outside the
block, counted from the clock edge as it arrives at the block's registers
(their mean arrival). An input may arrive that long after the edge, and an
output is valid that long before the next one. The minimum delay of every
port is 0, so your hold paths must not arrive before the edge at the block's
registers. The Liberty view gives each port's arcs against its clock pin with
the insertion delay included, so you time the ports at the chip against those
arcs. The budgets are what the block was closed to.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - slice request and return
     - ``clk``
     - 440 ps
     - 4 ns
   * - L2 data path
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``mmu_valid``, ``mmu_notice``
     - ``clk``
     - 680 ps
     - 4 ns
   * - register port
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` bits 17 to 0
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``
     - ``clk``
     - at most 1.25 ns to the block's first flops, no hold check
     - 4 ns
   * - ``reg_rst_n``
     - ``reg_clk``
     - at most 10 ns to the block's first flops, no hold check
     - 4 ns
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

The ``clk`` period is 1.25 ns in ``func`` and 10 ns in ``shift``, and the
``reg_clk`` period is 10 ns in both. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both clocks. Every input was timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. The
crossings between the two clocks lie inside the block, where each path is
bounded to one ``clk`` period with no hold check.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain, so you need not release them
synchronously. The control flops take their reset synchronously from the
synchronizer, so keep both clocks running while a reset is asserted.

1. Start ``clk`` and ``reg_clk``.
2. Assert ``rst_n`` and ``reg_rst_n`` in any order, and hold ``csr_req`` at 0
   while ``reg_rst_n`` is asserted.
3. Hold ``rst_n`` low for at least 32 ``clk`` cycles (40 ns at 800 MHz) and
   ``reg_rst_n`` for at least 4 ``reg_clk`` cycles (40 ns at 100 MHz).
4. Release both in any order. The Salinas-AMO interface, section Resets,
   gives the edges at which the ready outputs rise, and you may offer
   requests from the first cycle.
   You may raise ``csr_req`` in the first cycle after ``reg_rst_n`` rises.

The resets may also be asserted alone and may overlap in any way, each for
its minimum length. ``rst_n`` discards all parked atomics and the page table
without a return, and the slice must treat those atomics as lost. The slice
and the L2 data path share ``rst_n`` with the block, so the L2 drops every
operation of the block still in flight. ``reg_rst_n`` resets only the register
port's handshake. A register access that starts around the release of
``rst_n`` may be answered by the reset rule, and ``STATUS`` bit 0 tells you
which. The Salinas-AMO interface, section Resets, gives the rules of accesses
in progress at an assertion.

Scan
----

In functional mode tie ``scan_en`` and ``test_mode`` to 0. In shift set both
to 1 and run each clock at 100 MHz. With ``test_mode`` at 1 the reset ports
reach the flops without their synchronizers, so the tester controls reset.

There are 19 chains, each of one clock, so no lockup latches are needed
inside. Chain ``2b + c`` is chain ``c`` of bank ``b``, chains 16 and 17 are the
rest of the ``clk`` domain, and chain 18 is the ``reg_clk`` domain. Clock
gates take ``scan_en`` on their test enable. Every chain has an even number of
inversions from ``scan_in`` to ``scan_out``. The Salinas-AMO specification,
section Scan and test, gives the chain lengths.

MMU contract
------------

The block holds a page from the transfer of its first atomic until its last
atomic has returned, and releases it on a notice (``mmu_valid`` with the
address in ``mmu_notice``). It relies on the MMU for two things.

* Every fault that the slice reports gets a notice of its page sent after the
  report, at least one cycle later, even if the page is already mapped again.
  The slice reports a fault when the atomic's transfer into the block
  completes.
* Every translation fault of one of the block's L2 operations gets a notice
  sent after the L2 has reported it to the MMU.

The MMU may send any number of notices of a page, at most one a cycle. The
block registers each notice and compares it with its pages one cycle later.
A notice during ``rst_n`` is ignored. The Salinas-AMO interface, section MMU
notice, gives the cycle rules.

L2 contract
-----------

The block sends up to one operation a cycle, with a 24-bit tag in the
requester field, and always takes responses. The tag holds the page's 12-bit
generation, the bank, the page table index and the ordering table entry. It
relies on the L2 data path for five things.

* ``l2_req_ready`` held at 0 for at most 30 ``clk`` cycles in a row.
* One response for each operation, in any order and within 4,000 ``clk``
  cycles, with the tag returned unchanged. This bound and the one above keep
  the page generation from wrapping while an operation is out.
* The operation performed atomically on memory, returning the old value, or a
  translation fault (opcode bit 0) with no effect on memory, reported to the
  MMU.
* FP32 add as the Salinas-AMO interface defines it, round to nearest even,
  with subnormals flushed to zero and any NaN result 0x7FC00000, on
  little-endian memory.
* Reset with the block by ``rst_n``.

The Salinas-AMO interface, section L2 data path, gives the word layouts and
the tag.

Park store model
----------------

The kit gives the park store's register file (``fakeregfile_128x64``, three
in each bank) only as an abstract and a typical Liberty view. Every figure
that rests on it is an estimate.

* The GDS refers to the register file by name and holds no layout for it.
  Your GDS merge must supply that cell.
* The bank's timing uses the typical view at every corner, with 10% on-chip
  variation in place of 5%. Every arc of the bank's Liberty views that passes
  through the register file, and all flat timing, are estimates.
* Power and the IR drop rest on an assumed 3 mW per register file.
* There is no gate-level netlist of it. The RTL holds a behavioural model for
  simulation.
