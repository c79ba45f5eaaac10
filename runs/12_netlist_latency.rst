Latency on the partitions' netlists
===================================

``make latency`` builds the top ``ivf_engine`` from its RTL (the files that ``flow/ivf_engine/config.mk``
lists) with ``u_bank0`` to ``u_bank3`` and ``u_probe`` taken from the final netlists of runs B5 and P7, and runs
it in Icarus with no delays. The kit's cells are modelled from its typical Liberty at run time by the writer that
the scan shift simulation uses, which also writes the ICG's latch from the Liberty clock-gate attributes. The
SRAMs use the models in ``tb/macros/``. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The bench (``tb/latency/ivf_latency_tb.sv``) resets the engine, enables it over AHB-Lite, loads the ``everyport``
case (centroids, norms, codebook and the cross terms of the 16 result lists, 1,104 index beats) and sends its one
query. The 16 results come as four runs of the four banks, each run one bank on from the last. The bench lets the
four requests of a run through back to back once every port has been quiet for four cycles, so the n-th request
of a run takes port n while its bank has nothing else in flight. It counts from the cycle in which ``lf_valid``
and ``lf_ready`` are both high to the first cycle with ``tblN_valid`` on the port that the request names, and it
compares every beat of every table (data, tag, distance, last) with the model.

Result
------

At commit ``1321afa``, on ``build/ivf_bank/6_final.v`` (B5) and ``build/ivf_probe/6_final.v`` (P7)::

    LATENCY bank 0 port 0 list 0: 9 cycles
    ...
    LATENCY bank 3 port 3 list 99: 9 cycles
    FARTHEST u_bank0, in the west bank column, farthest from the east edge: largest 9 cycles
    FARTHEST u_bank2, in the west bank column, farthest from the east edge: largest 9 cycles
    FIGURE latency_cycles 9
    FIGURE latency_spread_cycles 0
    RESULT case everyport: 16 requests, 16 tables, 4294 cycles, 0 errors
    PASS latency: 16 bank and port pairs within the limit and equal

.. list-table:: Cycles from request to first beat
   :header-rows: 1

   * - bank
     - port 0
     - port 1
     - port 2
     - port 3
   * - 0 (west column)
     - 9
     - 9
     - 9
     - 9
   * - 1
     - 9
     - 9
     - 9
     - 9
   * - 2 (west column)
     - 9
     - 9
     - 9
     - 9
   * - 3
     - 9
     - 9
     - 9
     - 9

``u_bank0`` and ``u_bank2`` stand in the west bank column (Floorplan, section Top) at the same distance from the
east strip, so the bench names both. The run took 55 s (compile 12 s, simulation 43 s) on one core, with a peak
of 1.1 GB in the compiler and about 0.5 GB in the simulator.

Icarus 13 returns 0 from the first ``$onehot0`` call at each place in the code, which fired the top's in-flight
assertion once after reset. The design's assertions are therefore left out of this run (``-gno-assertions``);
the bench runs them under ``signoff``.

Failing inputs
--------------

Each of these was run once, on scratch copies in the build folder, and each ended in ``FAIL latency`` with a
non-zero exit:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - RTL copy (``--root``) in which bank 3's command station raises ``cmd_valid`` one cycle later
     - bank 3 reads 10 cycles on every port, each against the model's 9, and ``latency differs between banks and
       ports: 9 to 10 cycles``; every beat still matched the model
   * - bank netlist copy with the output valid register (``beat_valid``) replaced by an inverter from its D to
       its QN
     - no table reached any port, the bench's watchdog ended the run at 20,000 cycles, and all 16 pairs were
       reported unmeasured
   * - bank netlist path that does not exist
     - ``FAIL latency: ... is missing``
   * - bank netlist with one instance's port list broken
     - ``FAIL latency: iverilog failed: ... syntax error``
   * - simulation time-out set to 10 s
     - ``FAIL latency: time-out after 10 s: vvp -n``
