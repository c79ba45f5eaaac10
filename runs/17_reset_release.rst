AHB transfers at the reset edges
================================

Review findings C1 and C2 changed what "Interface" promises at the two resets, and the testbench could check
neither. Its AHB model drove ``hready`` from the engine's own ``hreadyout``, which is a bus with one slave. While
the slave is held by its reset synchronizer ``hreadyout`` is low, so no address phase could complete then, and the
transfer of C1 never happened. The core reset sweep accepted any response, so C2 was not checked either.

Bus model
---------

The model now has a default-slave mode. ``hready`` comes from the slave that owns the data phase, and the default
slave owns it after the bus reset and after a phase that selects no slave, with ``hready`` high. The mode is on
only for the new ``reset_fabric`` cases, because the older fabric sweep starts an access in the first cycle after
``hresetn`` rises, which the bus assumption in "Interface" rules out on such a bus.

Transfers at the fabric reset release
-------------------------------------

``reset_fabric`` now resets the fabric once for each transfer and places its address phase at the second, third
and fourth ``hclk`` edge after ``hresetn`` rises: an ``ID`` read, a ``CTRL`` write followed by an ordinary read-back,
a ``CTRL`` read, a ``TABLE_COUNT`` read and an unmapped access. The bench fails the run if the phase completes at
any other edge. A last case cuts a held ``CTRL`` write with a second ``hresetn`` pulse, 1 ns after the edge that
sampled it. The slave must then keep ``hreadyout`` high and ``hresp`` low on the idle bus for the twelve cycles
after the third edge from the release, and ``CTRL`` must keep its value. The wait states at seed 11:

.. list-table::
   :header-rows: 1

   * - address phase
     - ``ID``
     - ``CTRL`` write
     - ``CTRL`` read
     - ``TABLE_COUNT``
     - unmapped
   * - second edge (held)
     - 1
     - 7
     - 8
     - 8
     - 2
   * - third edge
     - 0
     - 6
     - 6
     - 7
     - 1
   * - fourth edge
     - 0
     - 6
     - 6
     - 6
     - 1

The slave leaves reset at the third edge here, so only the second-edge phase is held.

The same bench was built by hand against a scratch copy of the RTL with the slave of before commit ``c568b3c``
(not kept). It failed with 4 errors, all at the second edge, where the lost write of C1 shows:

::

   ERROR reset_fabric ... read of CTRL after a write at hclk edge 2 after hresetn rose: 00000031, expected 00000041
   ERROR reset_fabric ... CTRL read at hclk edge 2 after hresetn rose: 00000031, error 0, expected 00000041
   ERROR reset_fabric ... TABLE_COUNT read at hclk edge 2 after hresetn rose: 00000031, error 0, expected 00000030
   ERROR reset_fabric ... read of unmapped 0x00c at hclk edge 2 after hresetn rose got OKAY

The old slave loaded ``hrdata`` with the ``ID`` value in reset, so the held ``ID`` read passed there.
A second scratch copy, in which ``held_valid`` clears on the synchronized reset only, failed the dropped-write case
with 7 errors: ``hreadyout`` low on the idle bus for six cycles after the release, and ``CTRL`` read ``00000091``
where ``00000081`` was kept.

Core reset in each cycle of a crossing
--------------------------------------

The cycle in which the core takes a request is not seen at the ports. The bench places it from the address phase
and the cycle counts of the specification: ``req`` rises at the first ``hclk`` edge after the address phase, when the
write data is on the bus, and the core takes it at the third ``clk`` edge after that (two synchronizer stages and the
take). The units enter reset at the third or fourth ``clk`` edge after ``rst_n`` falls. A take up to the first edge
after the fall is therefore three or more cycles ahead and must end OKAY. One due after the fourth edge is never
taken and must end ERROR, and either response is accepted between. A scratch build that also read the crossing's
``take`` (not kept, since signoff fails a bench that reaches inside the design) matched the placed edge to the real
take at every taken position of the seed 10 sweeps, and the units' reset register rose at the third edge.

Four ``hclk`` cycles are within 1 ps of eleven ``clk`` cycles, and every access of the sweep starts at an ``hclk``
edge, so the first form of the sweep met ``clk`` at nearly the same phase in every seed. Its takes in the last two
cycles always saw their one- or two-cycle ``ack`` and ended OKAY, and 30 seeds of the failing edit below all passed.
Each position now starts at a random one of four ``hclk`` edges. At seed 10 the read sweep counts 17 positions that
must end OKAY, 1 OKAY and 1 ERROR in the last two cycles and 4 that must end ERROR, and the write sweep 16, 2, 1 and 4.

A local edit that demands OKAY for takes in the last two cycles (not kept) failed seed 10 with
``CTRL write taken at clk edge 2 after rst_n fell ended with ERROR``, and one that demands ERROR there failed with
``CTRL write due at clk edge 3 after rst_n fell, in the reset, ended with OKAY``.

Results
-------

``signoff run signoff/ivf_engine.toml --only lock,design,bench,coverage`` with the new bench:

.. list-table::
   :header-rows: 1

   * - bench
     - bench runs
     - lines
     - branches
   * - before (commit ``2a5f4d5``)
     - 12 pass
     - 98.66% (960 of 973)
     - 98.21% (384 of 391)
   * - after
     - 12 pass
     - 99.28% (966 of 973)
     - 99.49% (389 of 391)

The branches of the held address phase in ``ivf_ahb_slave`` are now reached. The two left are the state case's
default and the saturation arm in ``ivf_probe_dot``, as before. The twelve runs took 2.3 to 2.7 s of simulation together. Mutants
were not run with this bench.
