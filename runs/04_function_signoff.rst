Testbench, coverage and mutants
===============================

``signoff run signoff/ivf_engine.toml --only design,bench`` and ``--only coverage,mutants`` on the RTL of commit
``d844b9f``, then on commit ``73f5f20`` after the backpressure run was strengthened.
The partitions are tested where they stand in the top, so the same twelve runs serve all three levels.

.. list-table::
   :header-rows: 1

   * - check
     - ``d844b9f``
     - ``73f5f20``
   * - bench
     - 16 of 16 items, 12 runs pass
     - 16 of 16 items, 12 runs pass, 2.3 s of simulation
   * - figures
     - ``query_cycles`` 1025, ``latency_cycles`` 9, ``latency_spread_cycles`` 0
     - the same
   * - coverage
     - 3 of 3 items pass
     - not rerun
   * - mutants, all modules
     - 28 of 30 caught (bar 26)
     - 29 of 30 caught
   * - mutants, control logic
     - 17 of 20 caught (bar 14)
     - 18 of 20 caught

The first mutant run left five survivors.
Two of them, a result hand-over released early and a queue entry rewritten while the queue is full, need the
request queue to fill, which no run did.
The backpressure run now holds ``lf_ready`` low across four queries, then allows exactly fifteen handshakes, so
the queue reaches 32 entries (STATUS reads ``0x00002000``), and both mutants fail it.
The survivors that remain are listed with their reasons in the README.
A run of the reset test from a random power-up state (Verilator's random reset) stops at time zero on an RTL
assertion that is judged before reset has acted, so the random start is left to gatesim, which runs every run from
three random starts and from all ones on the netlists once they exist.

The clean run of ``make test`` on commit ``cab3391`` (the same as CI runs) gave, at each level:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - ``ivf_engine``
     - 99.2%
     - 99.5%
     - 29 of 30
     - 18 of 20
   * - ``ivf_probe``
     - 99.5%
     - 99.4%
     - 26 of 30
     - 19 of 20
   * - ``ivf_bank``
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20

The probe's draw passes its bar with no margin, and its five survivors have not been analysed yet.
The whole run took about 18 minutes and closed with ``16 passed, 0 failed``.
