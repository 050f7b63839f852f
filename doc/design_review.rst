Salinas-AMO design review
=========================

The plan was reviewed by reading, against the requirements, before any design
work. The reviewers worked concrete cases through it and recomputed its
budgets, and reported only faults that they could show with a failing case
(R1 to R11). A second reading of the fixed plan found five more cases (S1 to
S5), also by reading and not by simulation. The protocol models then gave six
counterexamples, C1, C2 and C6 in the message model and C3 to C5 in the
pipeline model, and the placement of the bank and the top found one more
case (P1). The later move of the top's north and south ports over the
channels changed the floorplan, and had the same review by reading, against
the requirements and the changed plan (F1 to F7). The two mutants that the
testbench leaves alive are argued in M1 and M2. The fixes below are part of the Salinas-AMO specification and
interface. The last column names the testbench runs (``+test=NAME``), models
and checks that cover each case, or says plainly what is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Add X, umin X and add X enter stage L at t, t+1 and t+3, with an add
       to Y between. At t+3 the entry made by the umin is in W, seen by
       neither the table nor stage C, so the second add joins the first
       entry ahead of the umin and the port order on X breaks.
     - serious
     - Entries are written when L allocates them, L compares with every
       later stage, and an entry index is not reused while an atomic of it
       is in flight.
     - ``+test=pipeline``, ``+test=order``
   * - R2
     - An FP32 add to P spends three cycles in C while integer adds to Q
       and R follow, and two atomics reach W at one edge, two writes on one
       SRAM write port.
     - serious
     - Each atomic parks at W at E6 with its prefix, which an FP32 add
       knows on entering C. Its running value is written three cycles later
       and its entry is held until then.
     - ``+test=pipeline``
   * - R3
     - Requests for a new page wait while the page table is full, or behind
       a bank without credit. The page's notice arrives and matches
       nothing, and the request later allocates its page as faulting and
       never returns.
     - serious
     - The fault is reported on the completed transfer, ``ready`` is 1 only
       with room for all words the port may take, the page is allocated
       in the cycle after transfer before any credit wait, and a notice is
       also compared with the pages being allocated in its cycle.
     - ``+test=capacity``, message model
   * - R4
     - Add, max, add, max to one address at one a cycle allocate an entry
       each, so the whole table holds one address and the intake stalls.
     - serious
     - One open entry per word, combined until the first atomic of another
       kind, with later atomics parked uncombined and issued singly in
       order.
     - ``+test=pipeline``
   * - R5
     - With entries living T cycles and holding k atomics each, a bank needs
       T/(4k) entries at two takes a cycle, so a long notice delay or little
       combining stalls the intake sooner at 8 entries than at 14.
     - serious
     - The ordering table and park store are stated as capacity limits. The
       sustained workload keeps at most eight live words per bank and a
       mean park time within 512 cycles. A spill chain was not taken,
       because the requirements fix a table of faulting addresses and the
       stall limits capacity, not rate.
     - ``+test=workload`` and ``+test=workload_full``, both at
       ``ORDER_ENTRIES`` 8 and 14 (``workload-entries``). The second keeps
       every entry of every bank in use.
   * - R6
     - A request waits 20 cycles before parking and a four-bit stamp records
       4, so the measured park time passes a broken bound.
     - serious
     - A five-bit age that saturates at 31.
     - ``+test=capacity``, ``+test=pipeline``
   * - R7
     - ``rst_n`` falls just after an edge with ``req0_ready`` and
       ``req0_valid`` at 1. Synchronously reset flops leave ``ready`` at 1
       to the next edge, so a transfer is taken into logic in reset and
       lost.
     - serious
     - Each ``ready``, ``valid`` and ``csr_ack`` output is gated by its
       synchronizer output, which asserts at once.
     - ``+test=reset_clk``, ``+test=reset_reg``,
       ``+test=reset_both``
   * - R8
     - Drain is set while page P is still unmapped. Its entry issues,
       faults, waits, is treated as resolved again and issues again, without
       end.
     - serious
     - Under drain a fault response returns each remaining atomic once with
       status FAULT.
     - ``+test=drain``
   * - R9
     - ``rst_n`` is pulsed with four L2 operations outstanding in a bank, and
       their responses arrive after the release with old tags and complete
       new entries.
     - serious
     - The L2 data path and the slice share ``rst_n``, and ``rst_n`` discards
       all parked atomics. A reset generation in the tag was not taken,
       because the L2 is reset with the unit. The page generation of S1
       serves another purpose.
     - ``+test=reset_clk``
   * - R10
     - A strap centred between reserved M7 tracks 192 nm apart must be 80 nm
       wide, which is not a legal M7 width, and a wider wire needs 72 nm of
       spacing.
     - serious
     - Each M7 supply strap is one 32 nm wire on a free track, joined to
       the banks' M6 straps by VIA67 cuts 78 nm apart, each within the
       32 nm wire, and the top's IR share is derived for that grid.
     - floorplan check of the placed top (straps and reserved tracks); on
       the routed top, sign-off's routing and ir checks (0.525% against
       1.5%) and the grade-layers check of the reserved tracks
   * - R11
     - The kit has only a typical view of ``fakeregfile_128x64``, and
       sign-off requires 10% derates on such instances, which the grade's
       9%, 7% and 5% fall short of.
     - serious
     - The grade script sets the SRAM instances to 1.14 and 0.90 at SS, 1.10
       and 0.88 at FF, and 1.10 and 0.90 at TT.
     - sdc check of the bank in both modes, in CI; sdc and slack checks of
       both routed levels in both modes
   * - S1
     - Page P is resolved and a replay operation leaves. The MMU maps P
       again and sends a notice, and then the operation's fault response,
       translated before that, arrives and sets P back to faulting with no
       further notice to come. P waits forever.
     - serious
     - The L2 tag carries the page's generation, incremented by every
       notice. A fault response with an older generation leaves the page
       resolved and the operation is retried, and so does one in the same
       cycle as a notice of its page.
     - ``+test=refault``, message model
   * - S2
     - B waits at its port with ``ready`` at 0 while A of the same page
       returns and the page is freed. The notice for A arrives, and B then
       allocates the page as faulting after it and waits forever.
     - serious
     - The MMU contract becomes that each reported fault gets a notice sent
       after the report, even if the page is already mapped, and the slice
       reports on the completed transfer.
     - ``+test=capacity``, message model
   * - S3
     - An entry of X faults and returns to waiting. If it reopened, it could
       take new atomics of X ahead of a newer entry of X that already holds
       older ones.
     - serious
     - A faulted entry stays closed while it waits and replays. Only the
       newest entry of a word can take atomics, and a newer entry records
       its predecessor and issues after it is freed.
     - ``+test=refault``
   * - S4
     - An FADD to 0x1004 and an ADD to 0x1000 have different keys, so they
       can replay in either order although their bytes overlap.
     - serious
     - The key is the 8-byte word, address bits 47:3, and an FADD's kind
       includes its lane, address bit 2. Atomics of another width park
       uncombined behind the entry's kind and issue singly in order.
     - ``+test=directed``, ``+test=order``
   * - S5
     - ``reg_rst_n`` clears the bridge's address and data registers while
       the ``clk`` side samples them for a write in flight, so a register
       takes a value that was never written.
     - serious
     - Crossing data registers have no reset, only the handshake is reset,
       data is held until the other side has seen the request or acknowledge
       fall, and the minimum reset lengths cover the handshake.
     - ``+test=reset_reg``, ``+test=reset_both``
   * - C1
     - Page P is resolved with one atomic A outstanding. B of page P
       transfers, A returns and P is freed before B's page stage, so B
       allocates P again as faulting after B's notice has passed, and B
       never returns.
     - serious
     - The page free is decided on the count after the cycle's increments
       and decrements, so a page that a request hits in its page stage is
       not freed.
     - ``+test=capacity``, message model
   * - C2
     - Drain is cleared while an entry is still returning its atomics with
       status FAULT after a fault response under drain.
     - serious
     - Once started, the FAULT returns of the entry go on to its newest
       atomic, even if drain is cleared.
     - ``+test=drain``, message model
   * - C3
     - Atomic A of word X parks into an open entry whose page is resolved.
       In the first cycle in which no later stage holds an atomic of the
       entry, the next atomic B of X is in stage L. The sequencer closes
       the entry at the edge at which B joins it, so B parks into a closed
       entry after the L2 operation has left without it.
     - serious
     - The close waits while the atomic in stage L matches the entry, so B
       joins it before the operation leaves.
     - ``+test=pipeline``, pipeline model
   * - C4
     - With the close waiting for stage L and the park store full of one
       word, the next atomic of that word waits in stage L for a slot and
       stops the close that would free the slots.
     - serious
     - The close does not wait for an atomic in stage L that waits for a
       free slot.
     - ``+test=capacity``, pipeline model
   * - C5
     - An entry of X returns its last atomic in the cycle in which a new
       atomic of X allocates an entry in stage L. The new entry records the
       freed entry as its predecessor, the free clears only older records,
       and the new entry never closes.
     - serious
     - An entry freed in the cycle of the allocation is not recorded as
       predecessor.
     - ``+test=pipeline``, pipeline model
   * - C6
     - A replay of page P is stamped with P's generation. Before its fault
       response arrives, enough notices of P come to wrap the generation
       back to the stamp (16 with the planned four bits), so the response
       matches and sets P back to faulting with no notice owed. P waits
       forever.
     - serious
     - The generation has 12 bits, and the L2 tag holds generation 23:12,
       bank 11:9, page 8:4 and entry 3:0, without the slot. The top stamps
       generation and bank, and the bank fills page and entry. At most
       4,095 notices of a page fall between a stamp and the compare of its
       response, and a wrap needs 4,096 (specification, section Faults and
       generations).
     - ``+test=refault``, message model with a one-bit generation
   * - P1
     - The bank, sized for 3,300 um\ :sup:`2` of cells at 54%, placed at
       75.9% with 12 ordering entries and 80.5% with 14, because repair of
       slews on placed wires adds about 1,100 um\ :sup:`2`. The spine, sized
       for 1,106 wires at 50 um, carried 2,209 across its middle, and
       global routing overflowed (74,271).
     - serious
     - The bank outline is sized from the placed area, 136.512 by 85.32 um
       at 54.1%. The spine is sized from the measured wire count, 280 rows
       (75.6 um), and the die is 577.152 by 246.78 um.
     - floorplan check, in CI for the bank, and from the Makefile for the
       top's die and spine
   * - F1
     - The pin placer snaps an M7 pin to the first free track of each group
       of three, x = 0.080 + 0.192k um. The changed plan counted both free
       tracks, 70 a channel, but only 35 are left over 7.08 um once the VDD
       straps' tracks go, against 46 south-west pins. ``csr_wdata[31]``
       landed at x = 147.152 um over ``u_bank2``, the placement stopped, and
       six pins landed on strap tracks.
     - serious
     - Pins take the first free track of each group only, leaving out the
       straps' tracks, over the channel less 0.3 um (45 tracks). The south
       groups are 44, 38 and 40 pins. The pin script stops when a pin leaves
       its track, and the floorplan check fails a signal pin on a strap's
       track.
     - top floorplan check and route-6 of the top (closure record)
   * - F2
     - The tree builder's first buffer of ``clk`` stood at the spine, 88 um
       from the pin, with nothing between, and the setup report of
       signoff-3 shows 41.8 ps on the port's 8.3 fF against the 40-ps
       clock limit.
     - medium
     - With rows in the channels the tree builder puts the first buffer of
       each clock in the channel's top row (``clkbuf_0_clk`` at
       y = 245.8 um, ``clkbuf_0_reg_clk`` at y = 2.9 um). No chain is added.
     - electrical check of route-6 of the top, clock slew at SS
   * - F3
     - The port chains gave three repeaters to each of the 44 unread inputs
       (``csr_addr[1:0]``, ``csr_wdata[31:2]``, ``mmu_notice[11:0]``): 132
       cells driving nothing, and the allow list of unread inputs would no
       longer hold.
     - medium
     - A port whose net has no load once the port buffer is gone gets no
       chain, and that buffer is removed.
     - route-6 of the top (``44 unread inputs left without``), structure
       check of the top's sign-off
   * - F4
     - The notice path, 1250 - 680 - 30 = 540 ps to the notice registers,
       gains about 100 ps in three stages and up to 50 ps along the spine
       from the middle channel.
     - none
     - Not a fault: about 220 ps are left, and the compare is in the next
       cycle.
     - setup at SS in the top's sign-off
   * - F5
     - Hold at FF on the north and south inputs and on ``scan_in`` and
       ``scan_en`` with the chains.
     - none
     - Not a fault: the chains add at least 31 ps of least delay.
     - hold at FF in the top's sign-off, both modes
   * - F6
     - IR drop of a channel row fed by the channel's one M5 strap pair:
       about 120 ohm to the far end of a row, and at most 11 uA a rail for
       a clock buffer, 1.4 mV of the top's 10.5 mV.
     - none
     - Not a fault.
     - ir check of the top's sign-off
   * - F7
     - The scan ports move to the east channel, so chain 16's ends move
       about 150 um east, with 16 more wires across the spine's middle.
     - none
     - Not a fault: 0.7% more wires there, and the longest shift input path
       is about 935 ps against 1,220 ps.
     - scan-shift simulation and shift mode of the top's sign-off
   * - M1
     - The mutant that holds bit 24 of the register block's ``read_data``
       at 0 survives every run.
     - none
     - Not a fault of the design, and no test can reach it: only the six
       event counters can set bit 24, each is cleared by ``rst_n`` and
       gains at most 2 a cycle, so bit 24 needs 2\ :sup:`23` cycles
       (10.5 ms) after a reset, and no port presets a counter. The longest
       run is 30,078 cycles. It stays surviving.
     - mutants check of the top's sign-off
   * - M2
     - The mutant that inverts the write clock of bank 6's prefix memory
       survives every run.
     - none
     - Equivalent for every reachable state: all write inputs come from
       registers on the rising edge, so a write on the falling edge stores
       the same word, and only a read of that word at the edge of its write
       could differ. A slot is written while its entry is open or its atomic
       is in flight and read only after the entry has closed, and returns
       to the free list after its last read. A probe of all 24 memories over
       all 15 runs found no such read. It stays surviving.
     - mutants check of the top's sign-off; the probe is not part of the
       bench

Release 1.2 review
------------------

The plan for spare cells and the first metal-only ECO had the same review by
reading, against the requirements, release 1.1's RTL and flow scripts and the
sign-off tool's notes on ``[frozen]`` and ECOs. It found the change itself
sound: allocation already wins over a free in an entry's state, an entry
being freed is already no predecessor, and the sequencer copies every field
that a return needs when its job starts. Its ids S1 to S6 are its own, apart
from the second reading's S1 to S5 above. The last column names the run
that covers each finding; those still failing or not yet run are marked
open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - A freed entry that counts as free in the same cycle changes ``full``
       and so ``advance``, which reaches the state, flags, key clock-gate
       enables and cursors of all 14 entries, the stage C and L valid
       registers, the intake's pop and credit and the free list. A patch
       copied from a resynthesis rebuilds those cones around ``found``, a
       14-entry compare of about 800 cells, against a pool of about 350
       spares.
     - serious
     - The smallest hand-derived patch: ``free`` ORed into the inputs of the
       pick and of ``full``, then the pick, ``full`` and ``advance`` as far
       as needed. The base synthesis keeps the nets that it taps, and six
       focus clusters sit at the cone.
     - eco-2 (``runs/eco.rst``): ``make equiv-eco`` proves the patched
       bank equal to the synthesized patched RTL; 33 spares in six clusters,
       26% of the 126 within 20 um of the cone, a bound that the patch stage
       checks. Closed.
   * - S2
     - The routed base is filled, so new cells in free sites remove fill,
       which the ``[frozen]`` table's ``base_layers`` and ``placement`` fail.
     - serious
     - A fallback is a second ECO configuration with ``base_layers`` dropped
       and the removed fill listed under ``except`` with its reason, called
       an all-layer ECO.
     - eco-2: no fill is removed and ``amo_bank_eco``'s ``frozen`` check
       passes (placement and base layers). The spares close every layout
       check, so the fallback is not made. The ECO is not released and is
       outside the build; its configurations run at commit ``3450f9c``.
       Open.
   * - S3
     - The plan named a path from the return handshake into allocation that
       does not exist: ``free`` is decoded from registers only, and
       ``ret_ready`` only steers the hold multiplexer. The real new endpoints
       are the 14 ``u_key_gate`` enables, whose gating check falls earlier
       than a flop's setup, and the loads of ``advance``.
     - serious
     - ``free`` stays register-decoded (the RTL patch reads only
       ``entry_free`` and ``free``), and those endpoints are named.
     - eco-2: the routed timing lists them (key gate enables +56.8 ps,
       loads of ``advance`` +65.8 ps at SS); sign-off's slack and
       electrical checks of the patched bank pass (worst data transition
       62.6 ps; eco-1 had failed it at 77.6 ps). Closed.
   * - S4
     - The router moves neighbours and clock trunks even with fixed wires and
       ``dont_touch``, and ``[frozen]`` compares clock cells, places and
       sinks, not wires. An 11 ps shift in the bank's clock latency fails
       the top or flat timing, and a frozen top cannot repair it.
     - serious
     - The ECO routes the changed nets with the clock nets and untouched
       nets held as special wires; the patched bank's views are compared arc
       by arc with the base's, and flat timing runs before the top's ECO
       sign-off.
     - eco-2: the views move by at most 0.70 ps, the clock-tree arcs by
       0.15 ps; a DEF round trip that had moved the latency 5.5 ps was
       replaced. Flat timing on the patched layout: flat-eco-1
       (``runs/flat_timing.rst``), run again on eco-2 by ``make signoff``
       before the top's ECO sign-off.
   * - S5
     - Two more configurations and a new workload at two sizes would push
       the landing checks past their aim of 20 minutes.
     - serious
     - CI runs the ECO's bench and ``workload_refill`` at 14 entries only;
       ``make signoff`` runs 8 and 14 and the routed netlists.
     - Up to commit ``3450f9c`` CI ran ``eco-bench`` (``workload_refill``
       and the hold-back case at 14 entries) in a function lane beside the
       flow lane, and ``make signoff`` ran 8 and 14 entries and the routed
       netlists; times in ``runs/runs.rst`` under Landing checks. The ECO
       is now outside the build and CI. CI and ``make signoff`` run
       ``park-contention`` on the release's RTL instead: the refill load at
       8 and 14 entries and the hold-back case at 14, each at 16 seeds, in
       about a minute. Closed.
   * - S6
     - Under the refill load a new word reaches the lookup before its
       entry is freed, while the return crossbar holds the bank's return
       back. The ECO gains one cycle, which leaves no margin under the goal
       of 9 if the hold-back grows.
     - moderate
     - A directed case holds a bank's return back for the longest time that
       the crossbar allows while new words meet a full table, at the bar of
       9 cycles, listed as a miss if it fails.
     - ``+test=hold_back`` holds a return back for 9 cycles while new
       words wait at a full table. The ECO parked both loads past 9
       (``runs/eco.rst``) and is not released. The release has no
       same-cycle reuse, and ``make park-contention`` holds its parks to
       the misses listed in ``signoff/pending``. Open.

The message and pipeline models are described in the Salinas-AMO protocol
models.
