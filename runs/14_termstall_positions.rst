Term writes in each stall position
==================================

The ``termstall`` run used to line a 17-cycle ready pattern up against the 16-cycle term writes and trust that a
write would fall in every cycle of a stall. It now counts where the writes fell.

Each query reaches an idle probe, so its term writes come at a fixed offset from its last beat, and the held
tables of the query before stream through bank 0 across them (onebank case). The first and the last query run
with ready high, and the 16 gaps in the stream give the offset: the first write takes the macros 793 cycles after
the last query beat, for both. The eight queries between run the ready pattern with stalls of 3, 5, 8, 12, 4, 6,
10 and 7 cycles.

The bench cannot read the bank's pins: signoff's design check failed a first version that did, with
``fail bench/inside: 12 places where the bench reaches inside the design``, and a ``bind`` to the bank's ports
with ``1 places ... tb/ivf_tb_bank_pins.sv:57 bind ivf_bank``. The stall is therefore taken from the ports. A beat
refused in cycle t stalls its bank in t+2, while the table's last beat has not left the stream station, which is
sure for a refused beat of 11 or less. A stall is scored only when the bench is sure of each of its cycles and of
the cycles on both sides. The writes are placed at the macros, six cycles before their gap at the port, so a bank
that registers its write inputs moves the measured offset and not the count.

A scratch build that also read ``u_bank0``'s pins (not kept) confirmed the inference on seeds 1, 2 and 8: every
cycle marked sure was a stall at the pin, every cycle marked clear was not, and all 80 predicted writes were at the
pin.

.. list-table::
   :header-rows: 1

   * - run
     - stalls scored
     - first cycle
     - middle cycle
     - last cycle
     - cycle after
     - result
   * - seed 8
     - 160
     - 6
     - 27
     - 6
     - 5
     - BENCH PASS
   * - seeds 1 to 16, smallest count
     - 145
     - 3
     - 23
     - 3
     - 3
     - BENCH PASS
   * - seed 8, five stalled queries, every stall 2 cycles (local edit of the stall lengths)
     - 21
     - 0
     - 0
     - 0
     - 0
     - BENCH FAIL, 4 errors

The failing run was made on the run's first form, with five stalled queries, before it grew to eight. It printed
``no term write fell in a middle stall cycle of any of 21 scored bank stalls`` and one such line for each other
position. A two-cycle stall has no middle cycle, and its few scored stalls met no write.
The run grew from 15,280 to 17,560 cycles and still compares every table with the model.
