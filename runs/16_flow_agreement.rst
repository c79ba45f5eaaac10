Flow timing against sign-off, and the bank's SRAM clock
=======================================================

Through run B5 the bank's own reports and signoff disagreed: the flow's final report read +71.8 ps of setup at SS
where signoff read -95.3 ps. We traced the difference to parasitics that never reached the timer, then rebuilt
the SRAM clock of the bank's tree and looked at why its hold repair inserts thousands of buffers.

The extraction the timer never read
-----------------------------------

``extract_parasitics`` fills only the database. The final stage wrote the SPEF but timed the block without it, so
the final report had no wire at all, and the ECO stage trimmed the tree and repaired hold on the same empty
parasitics. Both stages now read the SPEF back into each corner (``read_parasitics`` in ``flow/common.tcl``). The
clock wire setting, which earlier records blamed, was not the cause: it feeds only the estimate, which neither
report uses.

.. list-table:: Run B5's final database
   :header-rows: 1

   * - timing
     - setup at SS (ps)
     - hold at FF (ps)
   * - flow's final report, SPEF not read
     - +71.8
     - -9.2
   * - flow's final report, SPEF read into each corner
     - -94.1
     - -17.9
   * - signoff
     - -95.3
     - -17.9

On B5's routed database the ECO had seen a mean register arrival of 247.7 ps, took 7 delay buffers off the SRAM
branches and made no hold repair. With the SPEF read, it starts from +15.0 ps setup and -27.1 ps hold, the mean is
339.3 ps, 2 delay buffers go, and 7 hold buffers bring hold to +10.0 ps before the block is routed again.

SRAM clock branch
-----------------

The tree builder puts the SRAM clock pins on a macro tree of their own and balances it with delay buffers, whose
delay shrinks less from SS to FF than the register branches' does. In B5 the SRAM pins came out -14.8 to +70.7 ps
from the registers' mean at SS and -1.2 to +53.1 ps at FF after the tree, and -22.8 to +82.8 ps and -10.6 to
+57.6 ps on the extracted final database. The tree stage now takes the SRAM pins off before the builder runs and
gives them a branch of trunk-sized buffers (commit ``9f49ca5``): a leaf beside each pair of facing pins or lone
pin, a feed per leaf and a root, fed from the ungated trunk at the tap and stage count that brings the pins
nearest their target at both corners. From B5's placement the pins came out -19.9 to +18.7 ps at SS and -8.7 to
+16.7 ps at FF.

Hold buffers after the tree
---------------------------

B5's log reads ``Inserted 13 hold buffers``, but that repair ended on ``[WARNING RSZ-0064] Unable to repair all
hold checks within margin`` and undercounts: B5's tree database holds 5,063 hold buffers (instances named
``hold*``). B6, the flow before the branch at the RTL with the write register, inserted 5,158. The count to
compare is therefore thousands either way, and the branch did not raise it.

We read the hold ends at FF on B6's placement with the branch of ``9f49ca5`` (trial F0), after the tree and
before the repair. Of 1,212 ends below the repair's 15 ps margin, none was at an upper-row SRAM (worst +37.2 ps):

.. list-table:: Hold ends below 15 ps at FF, trial F0 before the repair
   :header-rows: 1

   * - ends
     - count
     - worst (ps)
   * - write register ``wdata`` from ``wr_data``
     - 512
     - -18.6
   * - sequencer ``table_*`` and ``held_*`` from the command ports
     - 114
     - -24.8
   * - ``write_addr``, ``write_kind``, ``we``, ``rst_q`` from their ports
     - 12
     - -25.5
   * - scan inputs (``SI``)
     - 135
     - -35.4
   * - lower-row SRAM ``wd_in`` from the write register
     - 439
     - -19.0

Two causes show. A port that ends straight on a register needs 20 to 25 ps of added delay at FF, because its
minimum input delay of 0 counts from the reference register's early clock while the capturing register's clock
is late by the 5% derate on each side::

    146.0   input external delay         (reference register clock, early)
    163.2   data arrival time            (wr_data[91] -> input574 -> wdata[91]/D)
    168.1 ^ u_memory.g_group[0].g_macro[0].u_ram.wdata[91]$_DFF_P_/CLK
    181.7   data required time           (10.0 uncertainty, 3.6 hold)
    -18.6   slack (VIOLATED)

The RTL's new write register brings 522 such ends, which hold most of the buffers and which no clock change
removes. The scan ends are short hops between registers on different branches, and the worst of them comes from
the ``scan_in[3]`` port. The second cause is the SRAMs' own: the lower-row SRAMs (``g_query``) take their write
data from the write register through one inverter, and every SRAM input needs 50 ps of hold::

    142.9 ^ u_memory.g_group[0].g_macro[1].u_ram.wdata[104]$_DFF_P_/CLK
    181.8 ^ ...wdata[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    201.1 v u_memory.g_query[0].u_ram.u_macro/wd_in[232]
    160.1 ^ u_memory.g_query[0].u_ram.u_macro/clk
    220.1   data required time           (10.0 uncertainty, 50.0 hold)
    -19.0   slack (VIOLATED)

The lower row clocked early
---------------------------

Each SRAM row now has a root of its own, searched for its own target. At FF the lower row's write data must cover
the SRAM's 50 ps hold and 10 ps hold uncertainty with 39 ps of the register's clock-to-output, after 16 ps of
derate over the two unshared clock paths (5% each way of about 157 ps) and with the earliest register 7 ps ahead
of the mean. That gives 60 - 39 + 16 + 7 = 44 ps with no credit for any logic on the way, so the lower row is
clocked 45 ps ahead of the registers' mean at FF, and the same share of the mean (79 ps) at SS. Its inputs have
the setup to give (+200.9 ps at SS before, +146.5 ps after), and its read data gain the same lead.

The upper row stays on the mean. Its inputs hold by +37.2 ps as built, and its address from ``stall`` has only
+35.3 ps of setup at SS, which an earlier clock would take away. Balanced on its own root, the upper row came
out closer to the mean than before, so that path is now at +19.9 ps before the repair.

Before and after
----------------

All three builds start from B6's placement (main's RTL and outline). B6 is the lead's run with the flow before
the branch. F0 has the single-root branch of ``9f49ca5``; its repair was run on the saved tree, as was a second
repair of F1's tree (3,059 buffers). F1 has the two roots of this record. SRAM arrivals are against the
registers' mean on the estimate after the tree; slacks are the stages' own reports (setup worst at SS, hold at
FF).

.. list-table::
   :header-rows: 1

   * - after the tree
     - B6
     - F0
     - F1
   * - SRAM arrival at SS (ps)
     - -18.2 to +54.4
     - -20.0 to +18.5
     - upper -2.1 to +3.4, lower -75.1
   * - SRAM arrival at FF (ps)
     - -0.4 to +55.3
     - -9.7 to +15.5
     - upper +2.3 to +8.0, lower -41.7
   * - hold ends before the repair
     - 1,915
     - 1,964
     - 1,460
   * - hold buffers after the tree
     - 5,158
     - 4,196
     - 2,914
   * - setup / hold after the tree (ps)
     - +3.0 / +7.3
     - +14.2 / +13.6
     - +17.6 / +13.3
   * - hold buffers at global route
     - 56
     - not run
     - 68
   * - setup / hold at global route (ps)
     - +22.8 / +15.0
     - not run
     - +14.2 / +15.0

Routed and extracted, F1 (its final database, routed to 0 markers in 28 min, ECO left out) against B6 (its routed
database, extracted here with the same rules):

.. list-table::
   :header-rows: 1

   * - routed, SPEF read
     - B6
     - F1
   * - SRAM arrival at SS (ps)
     - -24.1 to +30.5
     - upper -12.0 to -7.0, lower -77.6
   * - SRAM arrival at FF (ps)
     - -5.1 to +28.5
     - upper -4.5 to +0.3, lower -44.2
   * - setup at SS (ps)
     - +36.1
     - +47.8
   * - hold at FF (ps)
     - +2.8
     - +7.7

On F1's routed database the ECO (with the SPEF read) starts from the same +47.8 ps and +7.7 ps, finds no delay
buffer to trim (mean 278.1 ps) and 7 hold ends, and inserts 7 hold buffers for +10.0 ps. Routed again to 0
markers, it reads +48.9 ps setup at SS and +9.0 ps hold at FF on its own extraction, with the SRAM pins at -77.7
to -7.1 ps at SS and -44.3 to +0.1 ps at FF. F1's worst setup ends are
the upper row's addresses (``addr_in[1]`` of ``g_group[0].g_macro[0]``, +47.8 ps); no SRAM input is within 15 ps
of a hold miss at FF, and no SRAM read path is within 60 ps of a setup miss at SS.

Open points
-----------

- The 522 port ends of the write register and the command ports' registers still take most of F1's 2,914 hold
  buffers. They follow from the minimum input delay of 0 against a derated clock, not from the tree.
- F1 was not taken through fill after its ECO, signoff or the flat timing, and TT was not timed.
- The tree stage now takes about 10 minutes at four threads, twice as long as before, since each row's root is
  searched over every tap.
- Every figure of B6 past its global route is our own extraction of its routed database, without fill.
