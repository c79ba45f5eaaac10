============
Port budgets
============

Each level is timed on its own, so every path that crosses a partition boundary is split into an outside part,
which belongs to the top, and an inside part, which belongs to the partition.
The budget of a port is the outside part.
It is written in the level's SDC as the port's input or output delay, as a share of the period of the port's clock,
and it counts from the mean clock arrival at the level's registers (``at_mean_arrival``), so clock insertion delay is
charged to neither side.
A boundary path of ``clk`` has 909 - 30 = 879 ps at SS, and whatever the budget does not give the outside is left
to the inside.
The engine's own budgets are the specification's.
The partitions' budgets below were derived from the top's paths to and from each partition pin, and the
constraints in ``constraints/`` hold them.


Rules
=====

A budget is set from the two needs of the path, each the sum of the cells and wires on its side at SS with the 5%
derate:

* the outside need of an input is the top's launching register (clock to output), its logic, its repeated wire and
  its port buffer up to the partition pin; that of an output is the wire from the pin, the top's logic and the
  setup of the top's capturing register;
* the inside need of an input is the partition's port buffer, its wire and logic, and the setup of the first
  register or macro pin that takes it; that of an output is the launching register and the wire and port buffer to
  the pin.

The budget must lie between the outside need and 879 ps less the inside need, and it is rounded to 5% of the
period.
The outside margin is the budget less the outside need, the inside margin is 879 ps less the budget and the inside
need, and their sum is what flat timing should leave on that interface.
Hold is checked at FF with a minimum external delay of zero on every port but the probe's two valid pins (see
Probe), so each side must meet hold on its own.

The rules follow the registers, not the figures of one layout, so they hold when a register moves:

* An input that meets a register at its pin has the inside need of the reset input, about 160 ps (port buffer,
  100 um of wire, setup).
  This is the case of the bank's write inputs, which end on the bank's write register.
  Their budget of 40% leaves the inside about 350 ps, and the write bus of the top keeps its 40%.
  The SRAM setup then falls on the bank's internal path from that register, which the bank's own timing covers.
* An output that leaves from a register at its pin has an inside need of clock to output and the port buffer,
  about 125 ps.
  This is the case of the engine's table outputs, each of which leaves from a flop of its port's output register,
  and it leaves their 50% budget about 35 ps more inside margin than a path through the ring's select.
* A budget is changed only in the partition's SDC, its signoff configuration and this note together, and the sum
  of the two needs must stay below 879 ps before the split is moved.


Figures
=======

The cell figures were read from the kit's Liberty at SS (0.63 V, 100 C) with OpenSTA, at small loads.
The wire figures assume buffered routes.
We timed a chain of repeaters on the flow's layer RC at SS and got about 650 ps/mm on M4 with a ``BUFx12f``
every 100 to 150 um, about 490 ps/mm on M6 with one every 150 to 200 um, and about 1 ns/mm with ``BUFx4``.
With the 5% derate and some detour we take the rounded figures in the table.
Every need below is an estimate from these figures and the floorplan, not a timing report.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Used for
   * - Register clock to output (``SDFHx1``)
     - 80 ps
     - every launching register
   * - Register setup (``SDFHx1``, D)
     - 45 ps
     - every capturing register
   * - Clock gate enable setup (``ICGx1``)
     - 55 ps
     - the bank's stall
   * - SRAM data setup, with 10% derate
     - 55 ps
     - write data into the bank's macros
   * - Port buffer
     - 45 ps
     - each port at each level
   * - One gate of logic
     - 25 ps
     - decoding and control
   * - Wire on M2 to M5, repeated
     - 0.70 ps/um
     - inside the partitions and across the band
   * - Wire on M6 and M7, repeated
     - 0.55 ps/um
     - long routes of the engine

The distances come from the floorplan of the first full pass: the die is 513 x 450 um, the band 109 um high and the
east strip 50 um wide.
A bank is 177 x 169 um (run B5) with every pin on its band edge, and the probe is 96 x 222 um (run P7) with its query
and index pins on the west edge and its other pins on the east edge.
At the fixed outlines the die is 520.7 x 450.1 um, the band about 107.5 um high and the east strip 48.38 um wide,
with a bank of 178.1 x 170.2 um and a probe of 101.5 x 222.3 um.
No distance that a need counts moves by more than a few um, so the needs stand.


Bank
====

Every bank output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 17 6 27 7 27 7 9

   * - Ports
     - Dir
     - Outside path (top)
     - Need (ps)
     - Inside path
     - Need (ps)
     - Budget, margins
   * - ``cmd_*``
     - in
     - command station in the band, 110 um
     - 160
     - port buffer, 100 um, six gates to the read address register
     - 310
     - 35%, 158 / 251
   * - ``wr_*``
     - in
     - the write-bus register, one for all four banks, 350 um on M6 and two buffers of fan-out
     - 333
     - port buffer, 100 um, the OR with the reset and the enable setup of the write register's clock gate, gate
       clock 40 ps early
     - 235
     - 40%, 31 / 280
   * - ``stall``
     - in
     - band copy of the second stall register beside the bank, 50 um and a buffer
     - 155
     - port buffer, two gates, a tree to every clock gate over 175 um, enable setup, gate clock 40 ps early
     - 390
     - 25%, 72 / 262
   * - ``rst``
     - in
     - second reset stage, 150 um
     - 185
     - port buffer, 100 um to the ``rst_q`` flops
     - 160
     - 40%, 179 / 355
   * - ``out_*``
     - out
     - 110 um to the stream station
     - 122
     - output register, 50 um, port buffer
     - 160
     - 50%, 333 / 264
   * - ``cmd_taken``, ``read_done*``
     - out
     - 350 um on M6 to the scheduler, five gates of slot and busy logic
     - 363
     - register, 50 um, port buffer
     - 160
     - 55%, 137 / 219
   * - ``scan_en``, ``test_mode``
     - in
     - none, the pins change only between shift and capture
     -
     - port buffer, a buffer tree to every SE pin and clock gate
     -
     - no input delay, maximum delay bound
   * - ``scan_in``
     - in
     - the engine's 5%, its port buffer, 600 um on M6 from the south pins to ``u_bank1``
     - 420
     - port buffer, 100 um to the first flop of a chain
     - 160
     - 50%, 34 / 264
   * - ``scan_out``
     - out
     - 600 um on M6 to the south pins, the engine's port buffer and 5%
     - 420
     - last flop of a chain, up to 250 um, port buffer
     - 300
     - 50%, 34 / 124

The stall's clock gates see the clock ahead of the registers that they feed, so the stall has the smallest
budget, which its register beside the bank's pins can meet.
That register is the band copy of the bank's second stall register, and it drives only the bank and its stream
station.

The write inputs end on the bank's write register beside the pins, so the budget of 40% (364 ps outside) now
leaves the inside most of the cycle.
The register drives the macros with a full period: clock to output, ``write_enable`` through its fan-out tree and
three gates to the address of all ten macros over 170 um, and the SRAM setup, about 505 ps of 879.
That leaves room for the hold buffers that the SRAMs' 50 ps hold needs at the fast corner.
Before the register these inputs ran from the pins straight to the macros.
At the bank's first global placement (estimated wires, ideal clock) ``wr_en`` then reached the macro address pins
414 ps after the pin, 6 ps inside the limit at a budget of 45%, so the budget went down to 40%.
Run B5 still missed setup on those paths by 95 ps at SS.
With the write register, run B6 met setup (+36.1 ps at SS) and hold (+2.6 ps at FF) on its own, with the SRAMs on
the bank's own clock branch.
We keep 40%, because the outside is still tight, with 31 ps for the single write-bus register in the band that
drives all four banks.
In the same runs ``cmd_taken`` left the bank 250 ps after the clock, and the last flop of a chain reached its
``scan_out`` pin within 365 ps in both partitions.

Scan data moves only in shift, so the scan budgets bind only the flow at 909 ps.
The engine therefore keeps only a small share outside its scan ports, which leaves room within the partitions' 50%
for the longest scan route, from ``u_bank1`` across the die to the scan pins under the south-west corner.


Probe
=====

The query and index pins face the engine's west ports across the channel.
Their budget is the engine's plus its port buffer and 10 um of wire (52 ps, 6% of the period), and it holds in both
directions.

.. list-table::
   :header-rows: 1
   :widths: 17 6 27 7 27 7 9

   * - Ports
     - Dir
     - Outside path (top)
     - Need (ps)
     - Inside path
     - Need (ps)
     - Budget, margins
   * - ``qry_*``
     - in, out
     - the engine's 40%, its port buffer, 10 um
     - 416
     - port buffer, 75 um, three gates and a buffer into the query buffers
     - 248
     - 46%, 2 / 213
   * - ``idx_*``
     - in, out
     - the engine's 45%, its port buffer, 10 um
     - 461
     - port buffer, 75 um, five gates of index decoding
     - 268
     - 51%, 3 / 147
   * - ``qry_valid``
     - in
     - as ``qry_*``, and the engine's derates on its own tree
     - 450
     - port buffer, 75 um, the query decoding and fan-out buffers to the intake's gate copies, enable setup, the
       copy's clock ahead of the mean (run P10, signoff)
     - 403
     - 51%, 13 / 13; minimum -36.4 ps
   * - ``idx_valid``
     - in
     - as ``idx_*``, and the engine's derates on its own tree
     - 504
     - port buffer, 75 um, the index decoding and fan-out buffers to the index gate's copies, enable setup, the
       copy's clock ahead of the mean (run P10, signoff)
     - 363
     - 56%, 5 / 7; minimum -36.4 ps
   * - ``enable``
     - in
     - ``CTRL`` register in the south-west corner, 250 um on M6
     - 258
     - port buffer, 75 um to the register that takes it
     - 143
     - 50%, 197 / 281
   * - ``rst``
     - in
     - second reset stage, 150 um
     - 185
     - port buffer, 100 um to the ``rst_q`` flops
     - 160
     - 40%, 179 / 355
   * - ``queue_room``, ``slot_free``
     - in
     - registers in the band, 250 um on M6
     - 258
     - port buffer, 75 um, six gates of control
     - 293
     - 40%, 106 / 222
   * - ``res_*``, ``busy``, ``query_beat``, ``index_beat``
     - out
     - 250 um on M6, write decoding and fan-out to 32 queue entries
     - 343
     - register, 75 um, port buffer
     - 178
     - 55%, 157 / 201
   * - ``wr_*``
     - out
     - 200 um on M6 to the write-bus register
     - 155
     - register, 75 um, port buffer
     - 178
     - 45%, 254 / 292
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     - as for the bank
     -
     -
     -
     - as for the bank

The outside margins of the query and index pins are rounding only, because the engine adds nothing to them but its
buffer.

``query_beat`` and ``index_beat`` are the probe's registered query and index handshakes, one cycle late, for the
engine's event counters.
Their outside path is only the wire to the counters' register, so the results set the shared budget.

Valid pins
----------

The two valid pins have budgets of their own.
The engine times them from its reference register, about 1 ns down its tree at SS, and it clocks the probe's clock
pin through the same tree, but most of that tree is not shared by the two.
Its 5% derates therefore make the path longer at setup and shorter at hold than the probe's own timing sees, and the
valid pins, which end on the intake's gate enables and ready flops a few gates inside, have no margin to absorb it.
The data pins end on flops with over 150 ps of inside margin and keep their budgets.
Release run R1 gives the difference at each pin as the probe's own slack less the engine's figure:

.. list-table::
   :header-rows: 1

   * - Pin, check
     - Probe (P9)
     - Engine signoff
     - Flat timing
     - Difference (signoff, flat)
   * - ``qry_valid``, setup at SS
     - +13.1
     - -12.5
     - -21.0
     - 25.6, 34.1
   * - ``idx_valid``, setup at SS
     - +31.0
     - -0.5
     - -11.7
     - 31.5, 42.7
   * - ``idx_valid``, hold at FF
     - +17.0
     - -12.7
     - -18.6
     - 29.7, 35.6

The outside needs in the table above add the flat difference to the data pins' needs.
We add 5% of the period (45.5 ps) to the maximum delay of both pins, and give both a minimum delay of -36.4 ps
(4% of the period) in place of zero.
The minimum is a delay of the engine's tree, so it does not scale with the shift clock as the other budgets do.
If the probe meets these budgets with no slack to spare, the engine gains 32.4 ps at ``qry_valid``, 14.5 ps at
``idx_valid`` setup and 19.4 ps at its hold over run R1, which leaves flat timing +11.4, +2.8 and +0.8 ps, and the
engine's own signoff +19.9, +14.0 and +6.7 ps.
The index pin's flat margins are smaller than the 10 ps we aim for, and the probe's own slack at that pin has to
make up the rest.
A budget of 57% and -5% on ``idx_valid`` would cover them, but it failed at the probe's global route (trial P10c,
-21.8 ps into ``busy``), because the hold buffers that the wider window needs lie on the same short paths.
At SS the hold difference is larger (57.1 ps in flat timing, -15.6 ps into ``u_intake.idx_ready_q``), and it is
the probe's hold repair at FF, whose buffers are about twice as slow at SS, that covers it there.

Run P10 met the new budgets with +12.9 ps at ``qry_valid`` and +6.8 ps at ``idx_valid`` (setup at SS, signoff), and
``idx_valid`` keeps +41.7 ps of hold at FF and +103.0 ps at SS into ``u_intake.idx_ready_q``.
Against run R1 that is 45.3 ps, 21.3 ps and 61.1 ps more inside the probe, so with the engine as in R1 we expect
flat timing near +24, +10 and +42 ps at these pins.
That is an estimate, because flat timing has not been run with P10.
Run P11d, signed off, meets the budgets with +22.6 ps at ``qry_valid`` and +26.0 ps at ``idx_valid`` (setup at SS),
and neither pin is among its five worst hold paths at FF (the worst is +10.8 ps).


Margins in flat timing
======================

``scripts/flat_timing.py`` times the whole engine at once, each level by its final netlist and SPEF, and lists the
worst setup slack at SS and hold slack at FF of the paths through each group of partition pins (its
``interfaces.txt``).
The groups follow the tables above, with ``cmd_taken`` in the command group.
The figures below come from the release run R1 (``make signoff`` at commit ``4c7bbc5``), whose layouts are those
of runs B7, P9 and T26. The top is not signed off, so they show where the boundaries stand, not a signed-off state.

.. list-table:: Worst slack in ps through each interface, ``func`` mode (flat timing, release run R1)
   :header-rows: 1
   :widths: 10 26 15 15 34

   * - Level
     - Interface (pins)
     - Setup at SS
     - Hold at FF
     - Worst path
   * - bank
     - command (``cmd_*``, ``cmd_taken``)
     - 119.7
     - 16.4
     -
   * - bank
     - write (``wr_*``)
     - 42.5
     - 57.9
     -
   * - bank
     - stall
     - -27.9
     - 70.5
     - setup: ``u_bank0``'s stall copy into an SRAM address of ``u_bank0``
   * - bank
     - table out (``out_*``)
     - 60.9
     - 1.9
     -
   * - bank
     - ``read_done*``
     - 20.3
     - 42.5
     -
   * - bank
     - reset (``rst``)
     - 491.0
     - 47.6
     -
   * - bank
     - scan
     - -44.3
     - 124.2
     - setup: the last flop of a ``u_bank1`` chain to ``scan_out[11]`` across the die
   * - probe
     - query (``qry_*``)
     - -21.0
     - 3.5
     - setup: ``qry_valid`` into the probe's intake gate enable
   * - probe
     - index (``idx_*``)
     - -11.7
     - -18.6
     - setup: ``idx_valid`` into the index gate enable; hold: ``idx_valid`` into ``u_intake.idx_ready_q``
   * - probe
     - ``enable``
     - 252.0
     - 232.6
     -
   * - probe
     - results (``res_*``, ``busy``, beats, ``queue_room``)
     - 7.4
     - -0.6
     - hold: ``res_dist[19]`` into the request queue's entry 0
   * - probe
     - write (``wr_*``, ``slot_free``)
     - 43.2
     - 24.2
     -
   * - probe
     - reset (``rst``)
     - 520.0
     - 68.6
     -
   * - probe
     - scan
     - 252.4
     - 90.1
     -

The bank's figure is the worst of its four instances.
In ``shift`` every interface keeps more than 4,900 ps of setup, and its hold figures equal those of ``func``,
because the kit's scan flops time their data input in both modes.

We read the table against the budgets as follows:

* The write row ends on the bank's write register, with 42.5 ps to spare at SS and 57.9 ps of hold at FF.
* The stall row's miss is ``u_bank0``'s stall copy in the band into an SRAM address inside ``u_bank0``, and the scan
  row's is a chain's last flop, whose wire to the south-west pins crosses the die; both lie on the top's side of the
  pin. The scan output's miss comes from the top's ECO, which put a BUFx2 in front of that wire
  (runs/25_top_causes_and_tree_target.rst).
* The probe's query and index rows miss setup on the valid pins into the probe's gate enables, and the index row
  misses hold on ``idx_valid`` into the probe's ``idx_ready_q`` by 18.6 ps. Their outside needs are only the port
  buffer and the strip's stub, so the misses sit in the clock arrival between the top's registers, which the port
  budgets count from, and the probe's. The index pin's hold needs the probe's own input budget changed.
* The run finds 1,582 of 9,062 register pairs across the boundaries outside the 45.5 ps port-skew window, the worst
  183.5 ps, ``gen_band[0].u_stall_copy.stall`` to ``u_bank0``'s read gate, whose clock pin stands ahead of the
  bank's registers by its own branch; the other pairs were not sorted by kind.


Engine
======

The engine's own paths at its ports are short, since every port register stands beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 10 10

   * - Ports
     - Budget
     - Inside path
     - Need (ps)
     - Margin (ps)
   * - ``qry_*``, ``idx_*``
     - 40%, 45%
     - port buffer and 10 um to the probe, whose own budget covers the rest
     - 52
     -
   * - ``tbl*`` outputs
     - 50%
     - clock to output of the port stage's output register beside the pins, and the pin wire with its port buffer
     - 150, estimated (80 + 25 for the wire + 45)
     - 274
   * - ``tbl*_ready``
     - 50%
     - port buffer, 25 um, the ready's select and at most one gate to the port stage's read selects, ring state,
       valid and last flops, and the clock-gate enables of the output register and the ring (one per 64-bit slice,
       ``ICGx1`` enable setup)
     - 170, estimated
     - 254
   * - ``lf_*`` outputs
     - 40%
     - list-fetch register in the north-west corner, 20 um, port buffer
     - 139
     - 376
   * - ``lf_ready``
     - 40%
     - port buffer, 20 um, five gates of handshake
     - 229
     - 286
   * - AHB-Lite
     - 50% of 2.5 ns
     - port buffer, 50 um, eight gates of address decoding
     - 330
     - 890
   * - ``scan_en``, ``test_mode``
     - none
     - maximum delay from the pins to every endpoint, as in the partitions
     -
     -
   * - ``scan_in``, ``scan_out``
     - 5%
     - port buffer and the wire to a partition's scan pin, counted in the partition's own budget
     -
     -

The table outputs leave from the port stage's output register, a flop for every pin in the east strip beside its
pin, so the output budget carries only its clock to output and the pin wire.
No select or ring lies between that flop and the pin.

The ``tbl*_ready`` paths end on the port stage's select flops and clock-gate enables.
Every term that the ready steers is formed from registers for both of its values, and the ready is the last select
in front of each flop or enable.
A gate enable's clock arrives ahead of its registers by the gate's own branch, which the top's tree keeps small by
copying each gate for every cluster of its registers, and the margin must cover that lead.
Both figures in the table are estimates from the figures above.

The port stages' 4:1 selects freeze on the strip copies of the banks' second stall registers, not on the band
copies, so no band register reaches a clock gate in the strip in the same cycle.
A strip copy drives the selects of all four port stages, which lie within about 200 um of it along the strip.
Its path is about 80 ps of clock to output, 140 ps of wire, two buffers (50 ps), four gates to the enables of the
ring's and the output register's clock gates (100 ps) and the enable setup (55 ps), with the gate clock 40 ps early,
about 465 ps of the 879 ps, estimated in the same way.
Its inputs, copy 1 from the port stages and the in-flight marks from the band over up to about 550 um, have a
full cycle, and need about 535 ps of it.

Chain 23 holds the flops of ``hclk``, so its scan ports count from ``hclk`` and the other chains' from ``clk``.
The routed top of run T13, built before the output register, missed its ``tbl2_data`` output budget by 84 ps at SS
(signoff), through the ring's select from port-stage registers that its tree clocked late at the band's east end.


Resets, scan enables and crossings
==================================

``rst_n`` and ``hresetn`` are asynchronous and reach only the asserting flops of their reset synchronizers.
They have no input delay, and each is bounded by ``set_max_delay -ignore_clock_latency`` to one period of its own
clock, with the hold check removed.
Every path between ``clk`` and ``hclk`` enters an ``ivf_sync`` first stage or is held data captured under a
synchronized request or acknowledge.
Those paths are bounded to one ``clk`` period in each direction, which keeps the held data settled at least one
``clk`` period before the qualifier that needs two destination edges, and their hold check is removed.

``scan_en`` and ``test_mode`` have no input delay at any level.
They change only between shift and capture and are held at 0 in ``func``.
Each level's flow SDC bounds them by ``set_max_delay -ignore_clock_latency 5000``, half the 10 ns shift period, and
removes their hold check with ``set_false_path -hold``.
Their trees to every SE pin and clock gate are therefore built for the shift clock, not for 909 ps.


Modes
=====

Each level has three SDC files.
The flow's file sets no case analysis on ``scan_en`` and ``test_mode``, so that both the functional and the shift
paths are repaired.
Sign-off reads two modes, which source it and add case analysis:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 909 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` free
     - ``clk`` and ``hclk`` 10 ns

``test_mode`` stays free in shift because a clock gate whose test enable is held high passes no clock edge in
OpenSTA, which would leave every gated register untimed.
Every input and output delay is written as a share of the period, so in shift every budget scales with the 10 ns
clocks.
