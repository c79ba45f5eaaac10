Top: run T28, the ECO steps of T27 routed against the probe of P11
===================================================================

Run T28 is the top built by ``make LEVEL=ivf_engine gds image`` at twelve threads from the floorplan on, with the
flow of ``ee41fa1``, against B7's bank and the views of run P11 (runs/29_probe_runs_p11.rst). It is the first top
with the three ECO steps tried on T27 (``mend_hold`` by setup slack, ``rehang_port_registers`` and
``move_far_flops``) and with ``clear_partitions`` and ``respace_repeaters`` routed together, and the first
against a probe whose valid pins carry the engine's derates in their budgets.

``signoff run signoff/ivf_engine.toml`` ran on it in full (1 h 20 min at eight jobs), followed by the top's own checks
and flat timing. The probe's views in the build folder were those of P11b when signoff ran: P11b shares P11's tree
and pins, and differs from it after the global route. The top's GDS still held P11's probe layout, so signoff's
LVS and DRC checks failed their cell comparison (``ivf_probe is not drawn as in its library``), and LVS did not
trace the connections; LVS is therefore not judged for T28. DRC's rule windows found 0 violations. The levels check
failed because P11b's own report says FAIL; P11d, the probe now signed off, came after.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - T27
     - T28
   * - registers' mean clock at SS (tree stage), probe's clock from it
     - 922.7 ps, -7.4 ps
     - 936.7 ps, +9.4 ps (the probe's insertion 287.3 ps, P9's 265.9 ps)
   * - global route: setup, TNS, hold
     - -29.3 ps, -186.6 ps, -100.1 ps
     - -91.2 ps, -801.2 ps, -122.9 ps
   * - detailed route
     - 2,180 s, 0 markers
     - 2,447 s, 21.7 GB, 0 markers
   * - ECO: before (setup / hold at SS, hold at FF)
     - -19.9 / -71.4 / -64.8 ps
     - -87.1 / -104.6 / -91.3 ps
   * - ECO: after
     - -38.2 / +14.7 / -7.9 ps
     - -102.5 / -64.9 / -49.5 ps
   * - ECO time, markers
     - 2,400 s, 0
     - 3,039 s, 23.8 GB, 0

The placement came out differently against P11's views. At the global route ``tbl3_ready`` reached port 3's
completion flop (``gen_port[3].u_port_stage.table_done``) through three wire repeaters (-91.2 ps), and
``u_scheduler.rst_q`` reached ``lf_valid`` (-38.9 ps) and four gate copies' enables (-35.1 ps).

The ECO's steps:

- ``move_late_flops`` moved 14 flops, port 3's completion flop by 149.7 um toward the ready's last gate. No register
  leaf lay within 30 um of its new place, so it stayed on its own leaf, whose wire it took along: its clock arrived
  late, which cost its outputs (-102.5 ps into ``u_counters.tables_q``), its own hold (-64.9 ps at SS) and a clock
  slew of 309.6 ps at TT. The trial on T27's database had moved the same flop so and read it as a gain, because it
  timed the leaf on an estimate that did not follow the move. The step now moves a flop beyond 25 um only where a
  register leaf within 30 um can take its clock (``225e68f``); that has not been routed.
- ``mend_hold`` added 94 buffers, 33 of them back along the hold path, and left no endpoint under the margin. Port 2's
  read select copies, T27e's worst setup class, are met, and ``idx_valid`` into the probe no longer misses hold.
- ``rehang_port_registers`` moved 12 port registers to clock nets nearer the mean and left 12.
- ``clear_partitions`` moved 25 cells out of the partitions' outlines; signal slew is met at every corner (T27e:
  486.2 ps at 5 pins).

Signoff, T27e against T28
-------------------------

.. list-table::
   :header-rows: 1

   * - class (signoff)
     - T27e
     - T28
   * - setup at SS
     - -12.9 ps, 16 endpoints (port 2's read select copies, the stall copy into ``u_bank0``)
     - -102.5 ps, 29 endpoints, TNS -516.7 ps: the moved completion flop's outputs (-102.5 to -87.4 ps), then
       ``u_scheduler.rst_q`` into four gate copies' enables (-46.1 to -5.1 ps), ``u_slot_tracker.free_q[0]``
       (-22.2 ps), ``u_bank0`` into the band's target copies (-8.9 ps), output gate enables of ports 0 and 2
       (-7.3 ps and less), ``room_q`` (-6.9 ps)
   * - output setup at SS
     - -1.2 ps (``scan_out[19]``)
     - -15.4 ps at ``scan_out[21]``, -5.0 ps at ``scan_out[10]``
   * - hold at SS / TT / FF
     - +17.4 / -2.3 / -8.3 ps (``idx_valid``)
     - -64.8 / -59.8 / -49.2 ps, all at the moved completion flop (13 endpoints at FF); ``idx_valid`` met
   * - signal slew
     - 486.2 ps at 5 pins
     - met
   * - clock slew at TT
     - 46.2 ps
     - 309.6 ps at the moved completion flop alone
   * - port skew at SS
     - 62.6 ps at 3 port registers
     - 99.2 ps at 7 (the moved completion flop leads; 1 at TT and FF)
   * - LVS, DRC
     - clean, clean
     - LVS not judged (the GDS held P11's probe, the views P11b's); DRC's windows 0 violations
   * - routing rules, IR drop (VDD), power
     - clean, 1.61%, 324.8 mW
     - clean, 1.69%, 325.9 mW
   * - flat timing (func, against B7 and P11b)
     - setup -62.6 ps; hold -13.5 ps at FF; 2,217 of 9,062 pairs over the window
     - setup -102.5 ps (69 endpoints); hold -49.2 ps at FF (38), -55.2 ps at SS (1); 3,842 of 9,065 pairs, worst
       231.6 ps (the band's stall copy into ``u_bank0``'s read gate)

Signoff flags the six slew rows of ``signoff/pending`` as holding nothing, and they go. Its record check compares
with release run R1's figures in ``runs/signoff.csv``, which T28 did not rewrite, and fails on setup, hold and the
excepted endpoints (2,034 against 2,048). The top's own checks
(floorplan, chains, SLVT share, four-state, scan shift, shift-mode scan inputs at SS and FF) pass; flat timing fails.

What T28 shows
--------------

- The hold loop that picks the pin with the most setup slack closes port 2's read select copies on both sides, and
  the probe's valid budgets close ``idx_valid``. Both were T27e's last misses of their kind.
- Cells left inside a partition's outline were the cause of the slew misses on the west strip.
- The misses that are left come from the placement against P11's views (the completion flop three repeaters from
  its ready, the reset register far from the gate copies it enables) and from the long move of one flop. The next
  run is the same build with the ECO of ``225e68f``; the completion flop then needs its place at the tree stage,
  beside the ready's logic, as the output gates' enables already have.
- The probe's insertion rose by 21.4 ps with its gate copies, and the pairs over the port-skew window in flat timing
  rose from 2,217 to 3,842.

A trial of the ECO of commit ``5255bb1`` (the move beyond 25 um only onto a register leaf near the new place, and a
flop moved 25 um or less keeping its leaf) on T28's routed database, up to legalizing with the new nets on the
placement estimate, moved port 3's completion flop 25 um on its own leaf and read:

.. code-block:: text

   TRIAL legal ss max worst -53.6 tns -193.5
   TRIAL legal ff min worst 5.9 tns 0.0
   TRIAL legal ss min worst 12.2 tns 0.0
   TDONE legal port 3 clock clkfree_36_net arrival 917.1 setup -6.3 hold 99.9

The worst paths left there are ``u_scheduler.rst_q`` into the gate copies ``_32214__clone3`` to ``_32214__clone8``
(-53.6 to -11.2 ps), then ``room_q`` (-8.3 ps), the completion flop (-6.3 ps) and ``u_slot_tracker.free_q[0]``
(-5.9 ps). That ECO has not been routed.

The layout picture of T28 is ``runs/ivf_engine_t28.png``; the README keeps T27's as the top's.
