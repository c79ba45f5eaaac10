Top: clock tree rebuilt (run T14)
=================================

Run T14 is the top's tree stage (``flow/ivf_engine/cts.tcl``) on the placement of run T13, run outside ``make``
with the environment that ``make`` gives it, six threads, against the partitions' views of runs B5 and P7. Its
figures are the flow's own, on placement parasitics, read back from the saved database as run T13's were. Run T13's
sign-off had found five faults that trace back to this stage.

Causes
------

Clock gates clocked early. Flat synthesis gives each enable one gate, so a port-stage gate drove 561 registers
over 100 by 45 um, and the builder hung a three-level tree behind it (and, in the stream stations, a second gate
behind the first). The gate is then clocked ahead of its registers by that whole branch. On run T13's tree the gate
of the worst signoff path sat 254 ps before the register that launches its enable::

    965.3 ^ u_request_queue.read_select[9]$_SDFFE_PP0P_/CLK
   1620.7 ^ _34108_/CLK   (909 ps later edge)
    -70.1   slack (VIOLATED)

Signoff read -166 ps on the routed top for the same gate, 96 ps worse than the flow at this stage. The trace of that
difference (global route, extraction, the repairs after the tree) was not made.

Wire-bound branches and slew. The builder grids its upper buffers over the whole die. Those over a bank were moved
by the legalizer up to 157 um after the wire repeaters had been placed, so one branch ran 330 um unbuffered
(``clkbuf_2_1_1_clk_regs/A``, 455 ps at SS in the flow, 497 ps in signoff). Such branches keep their delay at FF
while buffered ones lose 40%, so the registers balanced at SS spread over 119 ps (1st to 99th percentile) at FF.
In the first trials of run T14 the port's wire to the builder's roots crossed a bank as well (a 207 um segment,
108 ps at SS on one wire).

Partition pins. The feed balanced each partition with a fixed SS figure from older views and nothing at FF, so at
FF the partitions' registers were 16 to 30 ps early against the top's.

Machine time. The log has no times. Run T13's repairs worked on 1,169 setup and 10,944 hold endpoints (8,348 hold
buffers), most of them the gates and the FF drift above.

Fixes
-----

- Every gate is copied once per cluster of its registers, at most 24 within 40 um (729 copies of 61 gates), the
  gates that drive gates after their children. The registers on the clock net itself get one buffer per cluster
  (52). The builder skips the gated nets, so each copy drives its registers directly, and the balance never adds a
  chain below a gate.
- The builder's buffers are moved to the middle of their loads before legalization, its root hangs on the nearest
  driver of the partition feed (drivers at most 60 um apart through the west channel), and the wire repair runs
  after legalization with LVT buffers only.
- The abstract stage writes each partition's mean register clock arrival at SS, TT and FF
  (``flow/insertion.tcl``): bank 288.8, 217.0 and 175.9 ps, probe 289.8, 216.0 and 173.6 ps on runs B5 and P7.
  The balance clocks each pin early by that figure against the top registers' mean, with a delay chain whose
  count splits the miss between SS and FF (a delay buffer takes 24 ps at SS and about 15 ps at FF), in two passes.
- Hold repair is capped at 10% buffers, since hold is repaired on the routed database by the ECO.
- Each step logs its time, and ``tree_figures.tcl`` writes ``reports/4_cts_tree.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - run T13
     - run T14
   * - setup at SS, WNS / TNS / endpoints
     - -147.5 ps / -35,976 ps / 955
     - -87.7 ps / -29,432 ps / 986
   * - hold at FF, WNS / endpoints
     - -148.3 ps / 1,618
     - -34.7 ps / 9
   * - hold buffers of the stage
     - 8,348
     - 317
   * - gate enables, worst / negative
     - -70.1 ps / 1 of 63
     - -54.2 ps / 47 of 790
   * - worst clock pin slew at SS
     - 455 ps (1 pin over 320)
     - 238 ps (none over 250)
   * - clock nets over 100 um
     - 8, up to 330 um
     - 2 (feed stars, 147 and 102 um)
   * - registers at SS, 1st to 99th percentile (all)
     - 852 to 884 ps (849 to 940)
     - 1,002 to 1,043 ps (940 to 1,050)
   * - registers at FF, 1st to 99th percentile (all)
     - 514 to 633 ps (512 to 671)
     - 581 to 621 ps (558 to 627)
   * - partitions against the registers' mean, SS
     - -15.4 to +6.4 ps
     - -12.9 to +9.7 ps
   * - partitions against the registers' mean, FF
     - -30.3 to -15.8 ps
     - +2.0 to +11.2 ps
   * - stage time
     - 1 h 44 min, 8 threads
     - 17 min 49 s, 6 threads

Run T14's steps: gate copies 45 s, builder 17 s, feed and wires 13 s, balance 286 s, setup repair 489 s, hold
repair 162 s (it stopped at 317 buffers, short of the cap, with -41.9 ps left on scan hops such as
``stall_count[31]/SI``), reports 26 s; 2.3 GB.

A first variant balanced the pins at SS alone and left them 10 to 12 ps late at SS and 11 to 22 ps late at FF. Its
setup read -80.8 ps, TNS -10,453 ps over 545 endpoints, its gate enables -17.7 ps (32 negative), with 46 hold
buffers. Clocking the banks 25 ps earlier costs the write bus into them that much: after the repair 1,085 endpoints
missed against 667, most of them ``wr_data`` bits of the banks, and the repair then left the gate enables as they
were.

Still open
----------

- The tree's insertion grew: the registers' mean is 1,028 ps at SS against 868 ps. The balance target is the
  99th percentile before balance, which the stream stations' two gates in series set.
- The banks' pins scale between SS and FF about 15 ps apart from the top's registers, so one count leaves them
  13 ps early at SS and up to 8 ps late at FF; one delay buffer (24 ps at SS) is the balance's step.
- The write bus into the banks binds setup (``u_bank1/wr_data[460]`` after repair, ``u_bank1/wr_en`` -165.7 ps
  before it, whose view asks for 245.6 ps before the clock pin, the bank's own miss of run B5). The gate enables
  (-54.2 ps before and after the repair) come next.
- Not run: global route, detailed route and signoff on this tree, so the flat port skew and signoff's slew and
  gate figures are not measured. The gate copies are not yet checked by signoff's equiv and rtl checks.
