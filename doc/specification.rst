==================================
Bugleweed-IVF engine specification
==================================

The engine is the coarse-probe and residual-table stage of an IVF-PQ vector search.
It takes INT8 queries of 128 dimensions, finds the 16 nearest of its 128 inverted lists, and builds for each of
them a 512-entry INT16 distance table that it streams to four product-quantization scan engines.
The chip carries 16 engines.

We build it in ASAP7 at 1.1 GHz (909 ps) as three levels:

* the top ``ivf_engine``, with the list scheduler, the crossbar, the port stages and the AHB-Lite slave
* one probe partition ``ivf_probe`` (instance ``u_probe``), which ranks the lists and forms the query terms
* four copies of the bank partition ``ivf_bank`` (instances ``u_bank0`` to ``u_bank3``), which build the tables

Bank ``b`` owns lists ``32b`` to ``32b+31``.
The ports, registers and transfer rules seen from outside are given in "Interface", and the partition
constraints in "Port budgets".


Arithmetic and number formats
=============================

Every value is two's complement unless it is called unsigned.

* A query ``q`` is 128 signed INT8 values.
  It arrives as four 256-bit beats, with dimension ``32k+i`` in bits ``[8i+7:8i]`` of beat ``k``.
* The centroid ``c(l)`` of list ``l`` is 128 signed INT8 values in the same layout.
  Its squared norm ``norm(l)`` is loaded as a 32-bit unsigned value.
* The coarse distance is ``d(l) = norm(l) - 2 q·c(l)``.
  The constant ``|q|²`` is left out because it does not change the order.
  We form ``d`` in 34 bits and saturate it to a 32-bit signed value.
  A large norm (an empty list) then ranks last instead of wrapping to the front.
* The probe keeps the 16 lists with the smallest ``d`` in ascending order.
  Equal distances are ordered by ascending list number.
* The 128 dimensions form 32 subspaces ``m`` of four dimensions ``i``, with 16 codewords ``j`` each.
  The codebook ``b(m,j,i)`` is signed INT8.
* The query term of entry ``e = 16m + j`` is ``Q(e) = sat16(-2 Σᵢ q[4m+i] b(m,j,i))``.
* The cross term ``X(l,e)`` is a loaded signed INT16 value.
  The table of list ``l`` has the entries ``T(e) = sat16(X(l,e) + Q(e))`` for ``e`` from 0 to 511.
* A table leaves as 16 beats of 512 bits.
  Beat ``w`` holds entries ``32w`` to ``32w+31``, with entry ``e`` in bits ``[16(e mod 32)+15 : 16(e mod 32)]``.

``sat16`` clamps to the range -32,768 to 32,767.


Memories
========

Every memory is a kit macro behind its own wrapper (``ivf_ram_256x128``, ``ivf_ram_256x64``, ``ivf_ram_256x32``,
``ivf_ram_64x256``).
The project keeps a behavioural model of each of the four macro types, because the kit ships only a stub for
``fakeram7_64x256``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - Memory
     - Macro
     - Count
     - Level
     - Organisation
   * - Centroids
     - ``fakeram_256x128``
     - 4
     - probe
     - Macro ``k`` holds lists ``32k`` to ``32k+31``.
       Word ``8(l mod 32) + c`` holds dimensions ``16c`` to ``16c+15`` of list ``l``.
   * - Squared norms
     - ``fakeram7_256x32``
     - 1
     - probe
     - Word ``l`` holds ``norm(l)``. Words 128 to 255 are unused.
   * - Codebook
     - ``fakeram_256x64``
     - 1
     - probe
     - Word ``8m + j/2`` holds codewords ``j`` and ``j+1`` of subspace ``m`` (``j`` even), four INT8 values each.
   * - Cross terms
     - ``fakeram_256x128``
     - 8 per bank
     - bank
     - Two groups of four ganged macros, 512 bits a word.
       Group ``g`` holds local lists ``16g`` to ``16g+15``, and word ``16(local mod 16) + w`` holds table beat ``w``.
   * - Query terms
     - ``fakeram7_64x256``
     - 2 per bank
     - bank
     - Two ganged macros, 512 bits a word.
       Query slot ``s`` (0 to 3) holds table beats ``w`` in words ``16s + w``.

That makes 6 + 4 x 10 = 46 macros.
Each macro is single ported, and a cycle is either a read or a write.
Read data is valid only in the cycle after an enabled read, and the design does not use it after a write or an
idle cycle.


Probe partition
===============

Query intake
   Two query buffers of 1,024 bits and an 8-bit tag each.
   One fills from ``qry_*`` while the other is in process.

Dot phase
   The probe reads one 128-bit centroid word a cycle (16 dimensions of one list) into 16 INT8 multipliers, an adder
   tree and an accumulator that closes after eight words.
   The norm is read once per list.
   A query takes 128 lists x 8 words = 1,024 cycles.
   The datapath is pipelined in about five stages.

Ranking
   A sorted array of 16 registers takes one insertion every eight cycles, with a parallel compare and shift.

Query terms
   A separate unit of eight multipliers reads two codewords a cycle, 256 cycles for the 512 codewords.
   It packs 32 terms into each 512-bit beat, 16 beats a query, and writes them to all four banks in slot
   ``s`` with word address ``{s, w}``.
   It runs in the last 256 cycles of the dot phase, so that in steady state its writes fall after the tables of
   the query before.

Results
   At the end of the dot phase the 16 results (list, distance, query tag, slot) pass to the request queue in 16
   consecutive cycles, nearest first.
   They go only when the queue has room for all 16 and all 16 term beats of that query have been written.

Index load
   The probe decodes ``idx_*`` beats.
   It writes its own memories in place and the bank memories through the bank write bus, with one enable per bank.

Input arbitration
   ``qry_ready`` and ``idx_ready`` come from flops beside the west pins.
   Index loads and queries exclude each other, and the choice is made only at query boundaries:

   * once the first beat of a query is accepted, its other three beats are always taken
   * an index beat is accepted only when no query is in flight
   * no new query starts while an index beat waits
   * an index beat wins a tie

   A query is in flight from its first beat until its results have been handed to the queue.
   This is the only arbitration rule in the engine.
   No input port reaches an output port in the same cycle anywhere in the design.

The sustained rate is the 1,024 cycles of the dot phase plus a few cycles of pipeline fill between queries,
about 1,030 cycles a query against the limit of 1,150.


Bank partition
==============

A command (local list, query slot, scan port, 16-bit tag, 32-bit distance) starts one table.
The bank reads the 16 cross-term words of the list from its group and the 16 query-term words of the slot in step.
``LANES`` saturating INT16 adders (default 32, accepted 16 or 32) form the beats.
At 32 lanes a table takes 16 cycles.
At 16 lanes half a word is used per cycle, two half-beat registers drive the pins, and a table takes 32 cycles.
The tag, the distance and the 2-bit scan port travel with every beat.

The command register is never frozen.
A command that arrives while the read sequencer is busy or frozen waits there, and the sequencer takes it right
after the last read of the table before.
Back-to-back tables in one bank then follow each other without a gap.
The bank pulses ``cmd_taken`` when the command leaves the register and ``read_done`` (with the slot) after the last
of the 16 reads.

The write port carries 512 bits of data, a 9-bit word address, the kind (query term or cross term) and an enable.
A write takes every macro of the bank for that cycle, the read sequence skips that cycle, and the stream shows a
gap of one cycle.

The ``stall`` input freezes every stage of the stream in the same cycle through clock-gate enables, with no further
register inside the bank.
During a stall the read macros keep reading the address of the word that the frozen stages still need, and their
output is right in the first cycle after the stall.
A write during a stall takes that read.
When it falls in the last stall cycle the bank holds its freeze one cycle longer by itself, and drives
``out_valid`` low in that extra cycle so that the station ahead of it loads a gap.

Every clock-gate enable is ORed with the unit reset, so that a reset also clears frozen stages.


Top
===

Request queue
   A synchronous FIFO of 32 entries (list, distance, query tag, slot) with fill-level flags, as in "SWISS ARMY
   FIFO with fill level output" (Description and its flag outputs).
   The probe sees a registered room flag, which is high while 16 more entries fit.

Scheduler
   Strict queue order.
   The head request is offered on ``lf_*`` when its bank can take a command, a scan port is free, its query slot
   holds all 16 term beats, the list-fetch register is empty and ``CTRL.ENABLE`` is set.
   The lowest free port is taken.
   The top marks a bank busy when it issues a command and clears the mark on ``cmd_taken``.
   In the cycle of the ``lf`` handshake the command is launched towards the bank.

Ports
   A port becomes free when the last beat of its table transfers at the port.
   It serves one table at a time.

Crossbar
   One 4:1 select per port, driven by the scan port that each beat carries.
   Only one bank targets a port at a time.

Query-term broadcast
   The bank write bus from the probe is registered once in the band and reaches all four banks in the same cycle.

AHB-Lite slave
   In the fabric domain, in the south-west corner.
   It holds ID and reaches the core registers (CTRL, STATUS and the event counters) through a request and
   acknowledge handshake with held data.
   While the core is in reset, an access that needs the core domain gets an ERROR response.


Query slots
===========

Each bank holds the query terms of four queries.
A query uses slot ``s`` = its sequence number mod 4, and the first query after a core reset uses slot 0.
The top keeps three facts per slot:

* ``slot_free[s]`` falls when the first term beat of slot ``s`` is written
* the slot is full after its 16th term beat, and only then may its requests be offered
* each ``read_done`` of slot ``s`` counts one table, and ``slot_free[s]`` rises when all 16 tables of that query
  have been read

The term unit checks ``slot_free[s]`` once, at the start of the query's term phase, and waits until it is high.
A term write therefore cannot reach a slot whose tables are still being read.


Latency
=======

Latency is counted from the cycle in which ``lf_valid`` and ``lf_ready`` are both high to the cycle in which
``tblN_valid`` first carries that table, with no contention.
The limit is 11 cycles, equal for every bank.
At ``LANES`` = 32 the path is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Register whose output is valid
     - Place
   * - 0
     - handshake on the north port
     - NW corner
   * - 1
     - command register
     - NW corner
   * - 2
     - command station (drives ``cmd_valid`` at the bank pin)
     - band
   * - 3
     - read address, loaded from the command input
     - bank
   * - 4
     - macro read data
     - bank
   * - 5
     - read data registers
     - bank
   * - 6
     - lane sums
     - bank
   * - 7
     - bank output register (``out_valid``)
     - bank
   * - 8
     - stream station, or its matching register for ``u_bank1`` and ``u_bank3``
     - band
   * - 9
     - port register after the 4:1 select (``tblN_valid``)
     - east strip

Every bank has one register between its pins and the select.
The latency is therefore 9 cycles for all four, and the spread is zero.
That leaves two cycles for stations that the farthest bank may need.
At ``LANES`` = 16 the two half-beat registers replace the output register and complete in cycle 8, so
``tblN_valid`` rises in cycle 10 and one spare cycle remains.
A term write in the cycles of a table adds one cycle for each write.


Backpressure
============

Each table port has a port stage of three entries (the port register and two skid entries).
The stall loop holds two registers:

* copy 1, at the port, registers ``tblN_valid and not tblN_ready``
* copy 2, in the band beside each bank, registers the OR of copy 1 over the ports that a table of that bank with
  beats in flight targets

The bank, its stream station and the select freeze on copy 2 of their bank in the same cycle.
When the port register holds a beat that is refused in cycle ``t``, copy 1 is high in ``t+1`` and copy 2 in ``t+2``,
so the edges at the end of ``t`` and ``t+1`` still deliver two beats.
They fill the two skid entries, and the port stage cannot overflow.
Every further register on the stall path would need one more entry.

The stall is taken from a port that holds a beat, not from the ready pin alone.
An empty port therefore does not stall its bank, and a scan engine that raises ready only after it sees valid
still receives the first beat.

The bank's extra freeze cycle after a term write in the last stall cycle shows ``out_valid`` low.
The station loads a gap there and no beat is repeated.

The long stall path from a port register to the farthest bank is cut by copy 2, which leaves a full cycle from copy
1 to the band and a short path from copy 2 to the clock gates of its own bank.


Floorplan
=========

::

             north: lf_*
      +--------+-------------------+-------------------+----+
      |NW: lf, |     u_bank0 (R0)  |     u_bank1 (R0)  | E  |== tbl0
      |command |     pins south    |     pins south    | a  |== tbl1
      +--------+-------------------+-------------------+ s  |
    W | u_probe|  band: write bus, commands, stations  | t  |
    q |  pins  |  stall copies, scheduler, queue    -> | strip
    i |  W, E  +-------------------+-------------------+    |
      +--------+     u_bank2 (MX)  |     u_bank3 (MX)  |    |== tbl2
      |SW: AHB |     pins north    |     pins north    |    |== tbl3
      +--------+-------------------+-------------------+----+
             south: AHB-Lite, clocks, resets, scan

Banks
   About 175 x 167 um.
   The macros take 8 x (16.72 x 84) + 2 x (33.25 x 46.8) = 14,350 um².
   With 20,000 cells at about 0.1 um² each, cells and macros over a 56% utilization need about 29,200 um².
   The eight cross-term macros stand in four facing pairs, and each pair's pin channel holds the read registers
   and lanes of its entries.
   The query-term pair lies along the pin side, and every bank pin faces the band.
   ``u_bank2`` and ``u_bank3`` are mirrored (MX) so that all four face the band.

Probe
   About 75 x 220 um, two macro columns facing a central logic channel, query and index pins west and its
   outputs east into the band.
   Its macros take 4 x 1,404 + 702 + 351 = 6,670 um², which with 20,000 cells comes to 53 to 56% utilization.

Band
   About 110 um high.
   West of ``u_bank1`` it carries about 1,800 horizontal wires (two 562-bit streams, the 530-bit write bus and the
   commands).
   At its east end all four streams converge, 4 x 562 = 2,248 wires, against 110 x 22 = 2,420 usable tracks on M4
   and M6.
   We recheck these counts per layer, after power vias and pin access, at the first global route of the top.

East strip
   About 50 um wide.
   It holds the 4:1 selects, the port registers and the skid entries.
   ``tbl0`` and ``tbl1`` (1,124 wires) run north in it and on M7 over the east part of ``u_bank1``, and ``tbl2``
   and ``tbl3`` run south.

Die
   About 495 x 450 um.
   The width is 75 + 2 x 175 + 50 = 475 um plus two channels, and the height 2 x 167 + 110 = 444 um plus a channel.
   Plain channels between abutting partitions are at most 10 um.

Layers
   Partitions route on M1 to M6 and the top on M1 to M7.
   A top wire crosses a partition only vertically on M7, so every horizontal bus of the top runs in the band or the
   strip.
   M8 and M9 carry power.

Power
   Each partition has its own grid up to M6 with pins there.
   The top has a mesh on M8 and M9, fed at the bump points.
   For static IR drop we take 3.5 mW for each 256x128 or 64x256 macro and 2 mW for each 256x64 or 256x32 macro.
   A bank then carries 35 mW of macro power and the probe 18 mW.
   The cells add the power of the workload run.
   The limit of 3% per rail is shared between the levels because their drops add.
   Each partition gets 1% and the top 2%.

The top's registers alone come to about 11,100 flops: four port stages of 3 x 561 bits (6,730), four stream
stations of 562 bits (2,250), the write-bus register (530) and the queue of 32 x 49 bits (1,570).
With the selects, repeaters and hold buffers we expect the top near 20,000 placed cells.


Clocking
========

``clk`` enters at the south edge of the top.
The top tree feeds the clock pin of each partition and is balanced against the insertion delay that the
partitions' timing views give, and each partition builds its own tree.

Port delays count from the mean clock arrival at the port registers, so insertion delay is not charged to the port
budgets.
Every register on a ``clk`` port path must lie within the port-skew window of that mean (5% of the period, 45 ps).
The ``tbl`` registers in the east strip and the ``lf`` registers in the NW corner lie about 500 um apart, and the
top tree balances them to each other.
Hold is checked at the fast corner.

``hclk`` (400 MHz, asynchronous to ``clk``) clocks only the AHB slave and the fabric side of its crossings.
Every crossing between the domains is in that block: two-flop synchronizers (``ivf_sync``), the request and
acknowledge handshake with held data, and the reset synchronizers.

Clock gates are ``ICGx1`` cells behind the ``ivf_clock_gate`` wrapper, with ``test_mode`` on their test enable.
The bank stream and the top's stream stations freeze through them.


Resets
======

Flops use synchronous reset, because the kit's scan flops have no asynchronous reset.
Only control state is reset (valid bits, counters, state machines, pointers and readys), and no memory is cleared.

Core reset ``rst_n``
   ``rst_n`` enters ``ivf_reset_sync``, whose two flops are the only asynchronous-assert flops of the core domain.
   Its output is distributed through three stages of plain flops of equal depth: one at the synchronizer, one copy
   per unit in the top, and one at every unit (inside each partition).
   Every unit therefore enters and leaves reset on the same edge, three cycles after the synchronizer output changes.
   Because the change comes on a clock edge, the reset is timed like any other path.
   Every ready and valid output of a unit is the AND of a flop and its local reset.
   No port then accepts a transfer while the logic behind it is in reset.

Fabric reset ``hresetn``
   ``hresetn`` enters its own ``ivf_reset_sync`` in the ``hclk`` domain and is used synchronously by the AHB slave.

Each domain's reset state is synchronized into the other through ``ivf_sync``, so that the handshake between them
restarts cleanly when either side is reset.
The core state sent to the fabric is taken at the depth of the units (stage 3).
The fabric therefore cannot see the core out of reset before its units are.

The effect of each reset alone is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every core unit drops its work.
       Queries in the probe, requests in the queue, commands, tables in flight and the port stages are cleared,
       and a table can end without its last beat.
       All slots become free, the next query uses slot 0, and ``CTRL`` and the counters return to zero.
       The memories keep their contents.
       An index beat that was accepted but not yet written can be lost, and a load cut by the reset must be repeated.
       The AHB slave keeps running and answers ERROR for every core register until it sees the core out of reset.
   * - ``hresetn`` alone
     - The AHB slave returns to idle and drops an access in progress.
       The core keeps running with its ``CTRL`` value and counters.
       A write that was crossing may or may not have reached the core.
   * - both
     - Both effects together.
       The two may be released in either order.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for ``hresetn``.
We count every step in series, which gives an upper bound with a little margin.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step of ``rst_n``
     - ``clk`` cycles
     - ns
   * - reset synchronizer, two stages
     - 2
     - 1.8
   * - distribution, three stages
     - 3
     - 2.7
   * - one edge with every unit in reset
     - 1
     - 0.9
   * - fabric synchronizer sees the core reset state (up to one ``hclk`` period of phase and two stages, 7.5 ns)
     - 9
     - 8.2
   * - setup and hold window of the first fabric stage
     - 1
     - 0.9
   * - total
     - 16
     - 14.5

The fabric then ends a waiting access with ERROR and withdraws its request at its next edge (at most 2.5 ns).
That falls inside the five cycles that the core takes to leave reset after ``rst_n`` rises, and needs no extra
length.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step of ``hresetn``
     - ``hclk`` cycles
     - ns
   * - reset synchronizer, two stages
     - 2
     - 5.0
   * - one edge with the slave in reset (request cleared)
     - 1
     - 2.5
   * - core synchronizer sees the fabric reset state and the core drops its acknowledge (phase, two stages and one
       edge, 3.6 ns)
     - 2
     - 5.0
   * - the fabric acknowledge synchronizer sees the acknowledge low (phase and two stages)
     - 3
     - 7.5
   * - total
     - 8
     - 20.0

A shorter pulse can leave one side of the handshake holding a request or an acknowledge that the other side has
forgotten.


Modes and scan
==============

The engine has two modes:

* ``func``: ``scan_en`` and ``test_mode`` low, ``clk`` at 909 ps and ``hclk`` at 2.5 ns
* ``shift``: scan shift, with ``clk`` and ``hclk`` at 10 ns

Every level has the ports ``scan_en``, ``test_mode``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``.
Each partition has four chains.
The top has 24: ``scan_in[3:0]`` go to ``u_probe``, ``[7:4]`` to ``u_bank0``, ``[11:8]`` to ``u_bank1``,
``[15:12]`` to ``u_bank2``, ``[19:16]`` to ``u_bank3`` and ``[23:20]`` to the top's own chains.
In RTL every ``scan_out`` is tied low at its own level and the top passes the partitions' outputs through.
Scan flops are swapped in after the floorplan and stitched after global placement by an odb script.
Chains are ordered by location, keep to one clock domain, and never end on the first stage of a synchronizer.

The flow's constraints leave ``scan_en`` and ``test_mode`` free.
An ICG whose test enable is held high passes no clock edge in OpenSTA, so holding ``test_mode`` would leave every
gated register untimed and unrepaired.
Only the sign-off modes hold the pins by case analysis.
The ``func`` mode holds both low.
The ``shift`` mode holds ``scan_en`` high only and leaves ``test_mode`` unset, so every gated register keeps a
clock, and every scan hop, gated or not, has its setup and hold check in shift mode.


Verification
============

The specification and the Python reference model (``model/ivf_model.py``) come before the RTL.
The model computes the ranking, the query terms and every table from the index, and writes each test case into
``tests/cases/NAME/`` as ``$readmemh`` files, committed with its generator.
The cases are ``workload`` (8 random queries), ``latency`` (results that cover all four banks), ``onebank``
(results all in bank 0), ``saturation`` and ``small``.

The self-checking top-level testbench is written from this specification and from "Interface" by someone other
than the RTL author.
The partitions are tested where they stand in the top.
Every run compares each ``lf`` request with the expected results in order, compares every table beat with the
model, and checks the valid and ready rules on every port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does and checks
   * - ``workload``
     - Sustained queries with random ready on the table ports.
       Prints ``query_cycles`` (limit 1,150) and writes the activity used for power.
   * - ``latency``
     - Ready held high, no contention.
       Prints ``latency_cycles`` (largest over the four banks, limit 11) and ``latency_spread_cycles`` (limit 0).
   * - ``backpressure``
     - Random ready, a one-cycle ready dip in mid-table, and a table issued to a port whose ready is already low.
       Every table arrives whole and in order.
   * - ``onebank``
     - Back-to-back tables in bank 0, one table per 16 cycles at 32 lanes.
   * - ``arbitration``
     - ``idx_valid`` rises after each of the four query beats and in the same cycle as a first query beat.
       The query takes its four beats, the index beat follows at the boundary, and neither port stalls for good.
   * - ``saturation``
     - Distances that saturate at both ends, terms and cross terms that saturate INT16 both ways, and ties in ``d``.
   * - ``emptyport``
     - Scan engines that raise ready only after they see valid.
   * - ``termstall``
     - A long stall across a term broadcast, and a term write in each cycle of a stall including its last.
       Each table arrives with 16 beats and none repeated.
   * - ``ahb``
     - Every register, reset value and access type, ERROR on unmapped addresses and other sizes, and ENABLE.
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, in mid-traffic, during a stall, from a random start state and in each
       cycle of an AHB crossing.
       No handshake completes in reset, and an access follows in the first cycle after the reset ends.
   * - ``reset_fabric``
     - The same for ``hresetn`` alone, with the core traffic running on.
   * - ``reset_both``
     - Both resets together at their minimum lengths, from a random start state, with random overlap and
       release order.

Our own scripts cover what the ``signoff`` command does not:

* a scan shift simulation through every chain
* a short four-state simulation (Icarus) in which no control output is unknown after reset
* flat timing across the hierarchy with extracted parasitics
* utilization, channels, SLVT share, port skew, insertion delay and clock-tree slew
* the CI check of the placed design and the flow settings against the floorplan and scan targets


Planned sizes
=============

These are estimates, to be corrected at first synthesis.
The cell count then also sets ``LANES`` within 16 to 32.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Cells
     - Macros
     - Outline (um)
   * - ``ivf_probe``
     - 20,000
     - 6
     - 75 x 220
   * - ``ivf_bank`` (each of four)
     - 20,000
     - 10
     - 175 x 167
   * - ``ivf_engine`` (own cells)
     - about 20,000
     - 0
     - die 495 x 450
