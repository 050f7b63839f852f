Parks under contention
======================

Release 1.2 has no same-cycle reuse of a freed ordering-table entry, since the bank's metal-only ECO
is outside the build. Up to commit ``3450f9c`` the refill load and the hold-back case ran only in the
ECO's bench, on the patched RTL, and the base RTL's figures came from probe runs at a few seeds, with
the hold-back case run after ``workload_refill``, ``capacity`` and a directed reuse case in one
simulation (``runs/eco.rst``). No check of the project ran either load on the release's RTL after
commit ``4058d37``.

Both loads are now runs of the testbench (``+test=workload_refill`` and ``+test=hold_back``), each
started alone from reset. ``make park-contention`` runs the refill load at 8 and 14 entries and the
hold-back case at 14, each at seeds 1 to 16, and holds the longest park of each case to the figure
listed in ``signoff/pending``. park-1 is that target in the working build of commit
``55048d2``, on 4 threads, in about a minute.

Figures
-------

Park figure of each run, seeds 1 to 16 in order, and for the hold-back case the longest offer of a
bank's return while a new word waited at a full table:

==================================== ================================================= =======
Case                                 Seeds 1 to 16                                     Listed
==================================== ================================================= =======
``workload_refill``, 8 entries       8 11 8 11 8 11 8 11 8 11 8 11 11 8 11 8             11
``workload_refill``, 14 entries      11 12 11 12 11 12 11 12 11 12 11 12 12 11 12 11     12
``hold_back``, 14 entries            13 14 14 14 12 14 14 14 14 14 13 15 14 13 14 14     15
``hold_back``, longest offer         8 9 8 9 8 9 9 8 9 9 8 8 9 8 9 8                     (9)
==================================== ================================================= =======

Every refill run takes and returns 2.000 atomics a cycle. The refill figures at 14 entries equal the
earlier probe's base figures at seeds 1 to 6 (11 at odd seeds, 12 at even). The hold-back case, which the earlier
record gave as 12 behind other tests, parks 12 to 15 when it runs alone.

Where the park comes from
-------------------------

``eco/park_probe.sv`` was bound by hand into the release's RTL for four of these runs (the rule that
binds it, ``park-probe``, is in ``tools/eco.mk`` outside the build). It prints each atomic that
leaves stage L at age 7 or more. The lines include the fill before the window, which the figure
does not count.

- ``workload_refill``, 14 entries, seed 1: heads of new words reach L at age 4 and wait up to 5
  cycles there for an entry (park 11).
- Seed 2: also an atomic that reaches L at age 10 without waiting there, having waited behind such
  a head in its bank's intake (park 12).
- ``workload_refill``, 8 entries, seed 1: no atomic leaves L at age 7 or more.
- ``hold_back``, seed 12: heads wait up to 7 cycles for an entry (park 13), and an atomic reaches L
  at age 13 without waiting there (park 15). It had waited in its request port, where the case's
  malformed requests fill the reject registers.

The cause is the one that the ECO's record gives. The replay sequencer frees an entry only when the
last return of its job leaves the first stage of the return path, which the return crossbar can
hold back, so a new word started at seven returns left reaches L before its entry is free.

Checks
------

The target failed each way that it judges:

.. code-block:: sh

    awk '$1 ~ /^park-/ { $2 = $2 - 1 } 1' signoff/pending > build/pending_lower
    make park-contention PENDING_FILE=build/pending_lower
    make park-contention WORKLOAD_PARK_MAX=15
    make park-contention CONTENTION_HOLD_BACK_CYCLES=10

::

    park-contention: workload_refill at 8 entries: FAIL, park 11 cycles over 9 cycles and over the 10 listed in build/pending_lower as park-workload_refill-8
    park-contention: workload_refill at 14 entries: FAIL, park 12 cycles over 9 cycles and over the 11 listed in build/pending_lower as park-workload_refill-14
    park-contention: hold_back at 14 entries: FAIL, park 15 cycles over 9 cycles and over the 14 listed in build/pending_lower as park-hold_back-14
    park-contention: workload_refill at 8 entries: FAIL, park meets 15 cycles, so signoff/pending row park-workload_refill-8 must go
    park-contention: hold_back at 14 entries: FAIL, no run held a return back 10 cycles while a new word waited at a full table

Not run: the routed netlists run ``workload`` and ``workload_full`` only, and no clean-clone
``make signoff`` has run with this target in it.
