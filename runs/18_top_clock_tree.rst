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

Trial T15 and runs T16a to T16e
-------------------------------

Trial T15 is the tree stage on the current netlist (registered table outputs, the stall's strip copy, the west
strip of port buffers, table pins in quarters) against the views of runs B6 and P8. Runs T16a to T16e repeat it on
the same placement with the changes below, eight threads, and run T16d is the flow as committed. Their figures are
the flow's own (log and ``reports/4_cts_*``, placement parasitics). Run T16a stopped in the setup repair and serves
only for its state before the balance.

Causes
~~~~~~

The setup repair retuned the tree. Its VT swaps reached the tree's upper buffers (the feed, ``clkbuf_0_clk`` and
the ``clkbuf_1_1_*`` branch ended as SLVT), so the registers' mean fell from 1,019.2 to 925.1 ps at SS during the
repair while the partition pins moved less, and the partitions ended 14 to 56 ps late. The worst setup path was
then captured 202 ps before its launch::

   1018.3 ^ gen_band[0].u_stream_station.rst_q$_DFF_P_/CLK
   1725.7 ^ gen_port[3].u_port_stage.output_n[491]$_DFF_P_/CLK   (909 ps later edge)
   -130.4   slack (VIOLATED)

Partition pins on a chain of their own. Each pin's driver hung on 9 to 19 delay buffers from ``clkfeed_band``
(218.7 ps), so a register path into a bank shared only the trunk with the pin (31.0 ps of reconvergence credit on
``cmd_dist[13]`` into ``u_bank0`` at SS). The probe's query and index pins see no credit at all. Their launch is
the port budget's reference register, and the reports show no reconvergence credit on a path from an input delay
with a reference pin, although the two clock paths share the trunk::

    873.7 ^ gen_port[0].u_port_stage.output_n[117]$_DFF_P_/CLK   (reference)
    749.8 ^ clkfeed_u_probe/Y   (20 delay buffers after clkfeed_band)
      0.0   clock reconvergence pessimism
    202.8   library hold time

For those pins only a lower insertion helps, since the 5% derates apply to the whole of both clock paths.

The balance target. Before the balance (run T16a) the 99th percentile stood at 1,100.8 ps against a median of
958.0 ps. The 2,244 registers behind two gates averaged 1,018 ps, 72 ps after those behind one gate. The stream
stations' first gate drove eleven gate copies with a 233 ps slew and took 136 ps from its clock pin to theirs.
The next 1.4% are the registers by the clock port (``clkbuf_leaf_83_clk``), the tree's farthest corner from its
root. Their clock runs from the port up the west channel, along the band to the root at x = 312 um and back to
(92, 10) um behind four wire repeaters.

Fixes
~~~~~

- Each partition pin's driver is hung, after the balance, on the tree node within 150 um whose arrival plus the
  driver's delay is nearest the registers' mean less the partition's insertion at SS and FF. A tap beyond 60 um
  gets feed repeaters, and the old feed is taken down to the trunk. The trim chain is kept for what the tap leaves.
- The tree's buffers are held (dont-touch) through the setup and hold repair. The gates stay free, because the
  repair buffers their enables (run T16a stopped on ``ODB-0370`` with the gates held).
- A gate that drives gates is an ICGx4 with at most six copies within 20 um.
- The log gives the partition pins below zero before the hold repair (``FLW-0094``).

A 97th percentile target (run T16c) lowered the mean a further 19 ps but left the latest branches up to 125 ps
after the rest, and the hold of ``gen_band[3].u_stream_station.out_data[*]`` went to -158.9 ps, so the 99th stays.
Run T16e weighed a late tap three times an early one. The partitions came to -23.2 to -3.7 ps at SS and -0.3 to
+13.3 ps at FF, the pins below zero to 444 (worst -29.1 ps), but setup went to -128.8 ps and -45,088 ps and the
hold after the repair to -104.1 ps, so the taps stay weighed alike.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - trial T15
     - run T16b (taps, tree held)
     - run T16d (and gate fix)
   * - hold endpoints in the repair (its 15 ps margin)
     - 6,312
     - 6,222
     - 5,764
   * - below zero before the repair, all / partition pins
     - 1,367 / 461
     - 1,290 / 432
     - 947 / 447
   * - worst at a partition pin before the repair
     - -52.9 ps
     - -27.3 ps
     - -30.1 ps
   * - hold buffers (cap reached in all)
     - 5,086
     - 5,070
     - 5,054
   * - worst hold after the repair
     - -127.2 ps
     - -99.0 ps
     - -96.7 ps
   * - setup at SS, WNS / TNS
     - -130.4 / -76,506 ps
     - -133.2 / -45,401 ps
     - -125.0 / -42,886 ps
   * - gate enables, worst / negative
     - -126.6 ps / 473 of 859
     - -133.2 ps / 444 of 859
     - -125.0 ps / 444 of 892
   * - registers' mean, SS / FF, before the repair
     - 1,019.2 / 603.3 ps
     - 1,002.4 / 595.6 ps
     - 980.3 / 583.0 ps
   * - registers' mean, SS / FF, after the repair
     - 925.1 / 574.8 ps
     - 1,002.6 / 595.6 ps
     - 980.3 / 583.0 ps
   * - partitions against the mean after the repair, SS
     - +14.4 to +55.5 ps
     - -13.9 to +4.2 ps
     - -22.1 to +2.0 ps
   * - partitions against the mean after the repair, FF
     - +11.8 to +25.3 ps
     - +7.9 to +17.4 ps
     - +5.4 to +15.4 ps
   * - balance delay buffers (feed included)
     - 1,107
     - 1,038
     - 792
   * - stage time, 8 threads
     - 488 s
     - 443 s
     - 449 s

The rows "below zero before the repair" come from the saved database with the repair's buffers taken out again,
since T15 and T16b did not log them; run T16d's log reads 470 pins, worst -35.3 ps, at the same point before
detailed placement. Run T16c (97th percentile) read 5,596 endpoints in the repair, 866 below zero, a mean of 961.0
and 571.7 ps, setup -136.5 ps and -44,945 ps, and -132.3 ps of hold after the repair. Run T16d's steps: gate copies
41 s, builder 16 s, feed and wires 10 s, balance 167 s, setup repair 77 s, hold repair 86 s, reports 26 s; 2.3 GB.

Gate enables
~~~~~~~~~~~~

The worst enable (run T16b) comes from the table port, with half the period as its input delay::

   1061.5 ^ u_scheduler.lf_dist[5]$_DFF_P_/CLK   (reference)
   1620.6 ^ tbl3_ready (in)   104.6 ps on 29.4 fF
   1807.8 ^ gen_port[3].u_port_stage.gen_slice[2].u_output_gate.u_icg_clone1/ENA
   1779.9 ^ gen_port[3].u_port_stage.gen_slice[2].u_output_gate.u_icg_clone1/CLK   (909 ps later edge)
    -68.8   library setup time
   -126.7   slack (VIOLATED)

The gate copies are not the cause. The copy stands beside its 16 registers (7 by 9 um). The ready's path is. The
port sits at (520.5, 87.2) um in the tbl3 quarter, but its buffer ``input590`` and the ready's logic stand at
(464.7, 187.1) um, 156 um away and north of the quarter, and two long nets (``place21533``, ``wire28002``, 82 ps)
carry the enable back south to the gates. That is 292 ps from the port to the enable pin. On the clock side the
gate's pin is reached at 870.9 ps with the early derate, 190.6 ps before the reference register with the late one,
and a path from an input delay gets no reconvergence credit. The placement that pulls the ready's logic away from
its quarter was not traced, and nothing was changed for it.

Still open
~~~~~~~~~~

- The hold repair reaches its cap in every run. Of the 947 endpoints below zero in run T16d, 436 are scan hops
  (``SI``), 447 the probe's query and index pins (no reconvergence credit, so they need the ECO's buffers or a
  lower insertion) and 64 register ``D`` pins.
- Two branches arrive after the target and set the worst hold: a stream station branch behind four wire repeaters
  (``clkbuf_leaf_78_clk``, ``gen_band[3].u_stream_station.out_data[186]/SI`` at -123.4 ps in run T16d) and the
  port corner (``stall_count[26]/SI``). The balance only raises, and the builder's topology puts them there.
- The taps land up to 22 ps early at SS and up to 15 ps late at FF. The upper tree keeps more of its delay at FF
  than the register tree does, one node step is 26 to 40 ps, and the trim chain only adds delay.
- The ready's placement above, and the write bus into the banks from run T14.
- Not run: route and signoff on these trees. The ICGx4 gate copies are not yet checked by signoff's equiv and rtl
  checks.
