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
What is seen at the ports and registers is given in "Interface", the partition constraints in "Port budgets" and
the placement in "Floorplan".

RTL freeze
==========

The RTL in ``rtl/`` was frozen at commit ``cab3391``, the last RTL change of the first full pass to GDS, which
called for no change to it.
From then on an RTL change needs a reason taken from a report, a review or a failing test, and the commit that makes
it names that reason.

The closure re-opened the RTL for the changes below, each with the report or review that called for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Each bank registers its write inputs, and a write takes the macros one cycle after it is at the bank pins
       (see "Bank partition" and "Query slots").
     - The bus reached the SRAM pins of every bank through no other register, and neither level met that path.
       The bank's setup at SS was -95 ps in run B5, every failing path from ``wr_en`` or ``wr_data`` into the
       SRAMs, because the hold buffers that the SRAMs need at the fast corner sit on a path that has only the
       bank's share of the period.
       The flat timing of run T13 had its worst setup path at SS, -224.6 ps, from the band's register
       ``bus_wr_data[350]`` into the write data of a ``u_bank3`` SRAM.
   * - Every table output leaves from an output register beside its pin, with a ring of two entries behind it
       (see "Backpressure").
     - The outputs were driven through the ring's 3:1 select, so the 50% output budget also carried the select
       and its wire (output setup -84 ps in run T13), and there was no port register to measure port skew at.
   * - The AHB-Lite slave captures an address phase while its reset synchronizer still holds it, and serves it
       in its first cycle out of reset.
     - Review finding C1 (see the design review): on a bus with several slaves such a transfer ended OKAY and was
       lost.
   * - A second copy 2 of each bank's stall in the east strip drives the port stages.
     - Review finding C6: copy 2 in the band also decided the port stages' ring writes in the same cycle, over
       300 to 550 um.
   * - Intended duplicate registers (the reset copies and the two copies 2) are kept through synthesis, and the
       command tag no longer holds bits that copy the list and bank.
     - Synthesis merged equal registers, so 144 register names and 25 partition inputs did not follow the RTL in
       signoff's rtl check of run T13.
   * - Every term that a table ready steers in its port stage is formed from registers for both values of the
       ready, and the ready is the last select in front of each flop and gate enable (see "Backpressure").
     - A placement of the top with the RTL of the changes above read -88 ps from ``tbl3_ready`` through nine levels
       of logic to a read select.
       The figure is the flow's estimate at placement, and no run record holds it.
   * - The slot tracker forms its completion from the reads of a cycle decoded one-hot, the ring entries of a port
       stage open for every pushed beat, the port selects take data, tag and distance by the stations' targets
       alone, and the stations' targets and the write bus's enables clear on their reset input, a cycle early.
     - In the signoff timing of run T20 at SS, ``u_bank1/read_done`` reached the slot tracker's counts at
       -112.4 ps, the table readies reached 270 gate enables of the ring entries at -104 ps, each station's reset
       copy reached every ``output_n`` at -69 ps, and the write bus's reset copy reached a bank's write gate at
       -90 ps.
   * - The slot tracker counts the reads of a cycle one cycle later, and its completion compares them, as
       thresholds, with the reads still needed.
     - At the global route of run T21 (flow estimate) ``read_done`` still reached the term count at -78.5 ps and
       the read count at -74.9 ps.
   * - Each stream station keeps a copy of its targets for each of the nine 64-bit slices of the port selects,
       and synthesis keeps the ready's candidate terms as nets, so the ready stays the last select (see "Top",
       "Crossbar and ports").
     - At the global route of run T21 (flow estimate) a station's target reached the 561 selects of a port through
       four levels of weak buffers (402 ps, -37.9 ps into ``output_n``), and synthesis had folded ``tbl_ready``
       into four levels in front of a read select (-43.1 ps) and six in front of the output gate enables
       (-63.9 ps).
   * - The request queue holds the head's bank and slot in flops of its own, which the issue decision reads (see
       "Top", "Request queue").
     - In the signoff timing of run T20 at SS, ``u_request_queue.read_select[24]`` reached a gate enable of the
       list-fetch register through the 32:1 head select and ``issue`` at -51.7 ps, and ``read_select[4]`` at
       -14.2 ps.
   * - The target copies run on the free clock and hold through a term of their own input while their station is
       frozen.
     - At the global route of run T22 the 144 copies stood one by one across the east strip on their stations'
       gated clocks in the band, and two clock nets of 115 and 157 um moved the tree's balance target from 1,099
       to 1,160 ps.


Arithmetic and number formats
=============================

Every value is two's complement unless it is called unsigned.

* A query ``q`` is 128 signed INT8 values.
  It arrives as four 256-bit beats, with dimension ``32k+i`` in bits ``[8i+7:8i]`` of beat ``k``.
* The centroid ``c(l)`` of list ``l`` is 128 signed INT8 values in the same layout.
  Its squared norm ``norm(l)`` is loaded as a 32-bit unsigned value.
* The coarse distance is ``d(l) = norm(l) - 2 q·c(l)``.
  The constant ``|q|²`` is left out because it does not change the order.
  We form ``d`` in 34 bits and saturate it to a 32-bit signed value, so a large norm (an empty list) ranks last
  instead of wrapping to the front.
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

Note that only the upper clamp of ``d`` can act.
The norm is unsigned and ``|2 q·c|`` is at most 2 x 128 x 128² = 2²², so ``d`` never falls below -2²².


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
   Two query buffers of 1,024 bits, each with its 8-bit tag and query slot, are filled in turn from ``qry_*``.
   A buffer is released when both its dot phase and its term phase have finished reading it, so one buffer can
   fill while the other is in process.

Dot phase
   Each cycle the probe reads one 128-bit centroid word (16 dimensions of one list) and multiplies it with the
   matching query word in 16 INT8 lanes.
   Products, the adder tree and the accumulator stay in carry-save form, and the accumulator closes after eight
   words.
   The norm is read with the last word of its list.
   Three more stages resolve ``d`` in 34 bits and a fourth saturates it.
   A list reaches the ranking about 11 cycles after the read address of its last word.
   A query takes 128 lists x 8 words = 1,024 cycles.

Ranking
   A sorted array of 16 registers takes one insertion every eight cycles.
   The comparison with every entry is registered and the shift is applied a cycle later, which is safe because
   the array changes only every eight cycles.
   Lists arrive in ascending order and an entry with an equal distance stays ahead of the new one.
   After the last insertion of a query the array is copied into the result buffer.

Query terms
   A separate unit of eight multipliers reads one codebook word (two codewords) a cycle for 256 cycles.
   It packs 32 terms into each 512-bit beat and writes the 16 beats of a query to all four banks at word
   ``{s, w}`` of its slot ``s``.
   The term phase starts with word 768 of the query's dot phase if ``slot_free[s]`` is high, and otherwise waits
   until it rises.
   The last beat leaves the probe about seven cycles after the dot phase ends.

Results
   The result buffer holds the 16 results of one query (list, distance, query tag, slot).
   It hands them to the request queue in 16 consecutive cycles, nearest first, once all 16 term beats of that
   query have left the term unit and the queue's room flag was high in the cycle before.

Index load
   The probe decodes ``idx_*`` beats.
   It writes its own memories in place, one macro word a cycle, and sends cross terms through the bank write bus
   with one enable per bank.

The next dot phase starts in the cycle of the last centroid read of the one before.
It may overlap the previous query's last insertions only while the result buffer is empty, because that query's
copy must leave the array before the first new insertion.
The sustained rate is therefore 1,024 cycles a query against the limit of 1,150, as long as the next query waits
in its buffer and the results drain.
A simulation of the probe alone gives that figure.
The testbench's ``query_cycles`` is kept with the runs.

Input arbitration
-----------------

``qry_ready`` and ``idx_ready`` come from flops beside the west pins.
Index loads and queries exclude each other, and the choice is made only at query boundaries:

* each ready rises only in the cycle after its valid is seen, so both are low whenever a choice is made
* once the first beat of a query is accepted, beats 1 to 3 are always taken
* an index beat is accepted only when the probe is idle, with no query in a buffer, no dot, term or ranking work,
  and no results waiting in the result buffer
* a waiting index beat blocks a new query, and when both valids are high at a boundary the index beat wins
* no new grant is made while ``CTRL.ENABLE`` is low

The probe registers ``ENABLE`` on entry, so a grant can still be made in the first cycle after ``CTRL.ENABLE``
falls.
This is the only arbitration rule in the engine.
No input port reaches an output port in the same cycle anywhere in the design.


Bank partition
==============

A command (local list, query slot, scan port, 16-bit tag, 32-bit distance) starts one table.
The bank reads the 16 cross-term words of the list from its group and the 16 query-term words of the slot in step.
``LANES`` adders (default 32, accepted 16 or 32) add the cross term and the query term in 17 bits.
The lane-sum register keeps all 17 bits of each lane, and saturation to INT16 sits in front of the output
register.
At 32 lanes a table takes 16 cycles.
At 16 lanes every word is read once for each half, two half-beat registers drive the pins, and a table takes 32
cycles, with ``out_valid`` high for one cycle in two.
The tag, the distance and the 2-bit scan port travel with every beat.

The command register is never frozen.
An idle read sequencer that is not frozen takes a command in the cycle of its ``cmd_valid``.
A command that arrives while the sequencer is busy or frozen waits in the command register, and the sequencer takes
it in the cycle of the previous table's last read, so back-to-back tables in one bank follow each other without a
gap.
The bank pulses ``cmd_taken`` in the cycle after the sequencer takes the command.
It pulses ``read_done``, with the slot, when the table's last word moves from the fetch stage into the read data
registers.
With ``cmd_valid`` at the pin in cycle ``c`` and no stall or write, that is cycle ``c+18`` at 32 lanes and
``c+34`` at 16 lanes, and later if a freeze holds that word.
A slot is then never freed while a frozen bank may still read it again.

The write port carries 512 bits of data, a 9-bit word address, the kind (query term or cross term) and an enable.
The bank registers all four inputs once beside its pins, and the write takes the macros in the next cycle, which we
call its write cycle.
A write takes every macro of the bank in its write cycle, the read sequence skips that cycle, and the stream shows
a gap of one cycle.
A write is never refused, and the write register is never frozen.

The ``stall`` input freezes every stage of the stream in the same cycle through clock-gate enables, with no further
register inside the bank.
During a freeze the macros read again the word held in the fetch stage, so their output is right in the first
cycle after it.
A write whose write cycle is frozen displaces that read, so the bank holds its freeze one more cycle by itself and
reads the word again.
In that extra cycle ``out_valid`` is low, because the stream station is not frozen by it and must load a gap.
The extra freeze follows any write cycle that is frozen, so ``out_valid`` can also drop for one cycle inside a
stall, where the frozen station does not load it.
A write cycle that falls in the extra cycle itself extends the freeze by one more.

At the end of a stall, with ``stall`` high up to cycle ``e`` and word ``F`` in the fetch stage, a write at the pins
meets it in one of two ways:

* A write at the pins in ``e-1`` has its write cycle in ``e`` and displaces the read of ``F`` at the end of ``e``.
  The extra freeze holds every stage in ``e+1`` while the macros read ``F`` again, ``out_valid`` is low in ``e+1``,
  and ``F`` moves on to the read data registers at the end of ``e+2``.
* A write at the pins in ``e`` has its write cycle in ``e+1``.
  The read of ``F`` at the end of ``e`` stands, and ``F`` moves on at the end of ``e+1``.
  The bank is not frozen in ``e+1``, so the write only takes the place of the next read, as in any cycle outside a
  stall.

Every stage is clocked through an ``ivf_clock_gate``.
Valid bits and the sequencer state use the enable (not frozen) or reset.
Data registers use (not frozen and valid in) or reset, so they load only with a beat and are not reset themselves.
The reset term lets a reset clear frozen stages.
The write register follows the same rules without the freeze.
Its enable bit is reset and loads every cycle, and its kind, address and data use ``wr_en`` or reset.
A write that is in the register when a core reset starts still takes the macros in the first cycle of the reset.


Top
===

Request queue
   A synchronous FIFO of 32 entries of 49 bits (list, distance, query tag, slot) with one-hot pointers and
   fill-level flags, in the manner of "SWISS ARMY FIFO with fill level output" (Description and its flag outputs).
   Its room flag to the probe is registered and high while 16 entries are free after the hand-over in progress.
   The flag leaves out a pop in the same cycle, so it can rise one cycle late but is never high without room.
   The head's bank and slot are also held in flops of their own, which the scheduler's issue decision reads, so the
   32:1 select of the head entry is not on that path.
   A pop loads them from the entry after the head, and the push inputs load them when a push meets an empty queue or
   a pop at level one.
   The other head fields come from the select, and every head field is defined only while ``head_valid`` is high.

Scheduler
   Strict queue order.
   The head request is issued into the list-fetch register when all of these hold:

   * its bank is not busy
   * a scan port is free, and the lowest free port is taken
   * its query slot is full
   * the list-fetch register is empty
   * ``CTRL.ENABLE`` is set

   The head's bank and slot come from the queue's registered copy, so the issue depends on flops through a few
   gates only.
   The issue pops the queue and marks the bank and the port busy.
   A bank stays busy up to and including the cycle of its ``cmd_taken``, and a port until its table is done (see
   "Interface", section "List-fetch request").
   The command register follows the list-fetch register every cycle, so ``lf_ready`` reaches only a valid flop.
   After the ``lf`` handshake the command goes to the bank through the command station in the band.

Band
   Beside each bank the band holds its command station, the band copy of its second stall register with the ports
   that its tables have in flight, and one stream station.
   Every bank has exactly one stream station, so tables of all four banks reach the ports with the same latency.
   The bank write bus from the probe is registered once in the band and reaches all four banks in the same cycle.
   Each bank registers it once more at its pins, so a write takes the macros two cycles after it leaves the probe.

Crossbar and ports
   One 4:1 select per port, driven by the scan port that each beat carries, feeds the port stage.
   Only one bank targets a port at a time, because a port is in flight for one bank until its table's last beat has
   left the stream station, and an RTL assertion checks it at every port.
   The data, tag and distance are therefore selected by the stations' targets alone, and the freeze reaches only the
   last flag and the push, which decide whether the beat is taken.
   Each of the nine 64-bit slices of a select reads its own copy of every station's targets, held in the station on
   the free clock and equal to the targets in every cycle (asserted).
   The selects freeze on the strip copies of the second stall registers, which stand in the east strip beside them
   (section "Backpressure").

Event counters
   Every event reaches the counters through two registers.
   The probe registers the query and index handshakes beside its west pins (``query_beat``, ``index_beat``), and
   each port stage registers its table completion and its stall.
   The counters register all of them once more on arrival, so no long wire from the west pins or the east strip
   ends at a counter adder.

AHB-Lite slave
   The slave runs in the fabric domain in the south-west corner and holds ``ID``.
   It reaches the core registers (``CTRL``, ``STATUS`` and the event counters) through a four-phase request and
   acknowledge with held data.
   The fabric raises ``req`` with the access held, and the core takes it, performs the write or captures the read
   value and raises ``ack`` with the data held.
   The fabric completes the access on ``ack`` and drops ``req``, and the core then drops ``ack``.
   The fabric starts a new request only after it sees ``ack`` low.
   The core takes a request only after it has seen ``req`` low since its own reset, so a request raised before a
   core reset is never served late.

   The slave leaves reset two or three ``hclk`` edges after ``hresetn`` rises, but the bus and its masters leave it at
   once.
   On a bus with several slaves an address phase completes on the bus ``hready``, which just after reset comes from
   the default slave, so a transfer to the engine can be sampled while the synchronizer still holds the slave.
   The slave therefore registers every address phase it samples in reset, and on its first edge out of reset it
   starts a kept phase as a new transfer.
   The data phase waits meanwhile, because ``hreadyout`` is low in reset.

   .. list-table::
      :header-rows: 1
      :widths: 22 34 44

      * - Register
        - Loaded
        - Cleared
      * - ``held_valid``
        - set at an edge in reset at which a transfer is sampled
        - at every edge while ``hresetn`` is low, and at every edge out of reset
      * - ``held_write``, ``held_index``, ``held_mapped``
        - with ``held_valid`` (``hwrite``, the register index, and whether address and size are served)
        - never, they are read only while ``held_valid`` is high

   ``held_valid`` is cleared by ``hresetn`` itself, not by the synchronized reset, so that it is known after any
   fabric reset.
   The bus is idle at the edge at which ``hresetn`` rises, so the input of ``held_valid`` is low on both sides of that
   edge and the asynchronous release cannot upset it.


Query slots
===========

Each bank holds the query terms of four queries.
A query uses slot ``s`` = its sequence number mod 4, and the first query after a core reset uses slot 0.
The top tracks every slot from the band's copy of the write bus and from ``read_done``:

* ``slot_free[s]`` falls in the cycle after the first term beat of slot ``s`` is on the band's write bus, which is
  the write cycle of that beat in the banks
* the slot is full after its 16th term beat, and only then may its requests be issued
* each ``read_done`` of slot ``s`` counts one table, and ``slot_free[s]`` rises when all 16 tables of that query
  have been read

The tracker counts a beat one cycle before the banks write it, and that cycle is covered on both sides.

* Let the 16th term beat be on the band's bus in cycle ``t``.
  Its write cycle is ``t+1``, and ``slot_full[s]`` is high from ``t+1``.
  The earliest issue is in ``t+1``, the ``lf`` handshake in ``t+2``, ``cmd_valid`` at the bank in ``t+4``, and the
  first read of the slot at the end of ``t+5``, four cycles after the last term write.
* Every read of a table, replays during a freeze included, comes before its ``read_done``.
  The last word of a table is read again only while the fetch stage holds it, and ``read_done`` follows the cycle
  in which that word leaves the fetch stage.
  The first term beat of the next query of the slot needs ``slot_free[s]`` at the probe, its output register, the
  band's register and the bank's register, so its write cycle comes at least four cycles after the last
  ``read_done``.

A term write therefore cannot reach a slot whose tables may still be read, and no table reads a term that is not
yet written.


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
     - sequencer state, which addresses the macros
     - bank
   * - 4
     - macro read data, with the fetch stage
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
     - stream station
     - band
   * - 9
     - output register of the port stage, loaded straight from the 4:1 select (``tblN_valid``)
     - east strip, beside the pins

The latency is 9 cycles for all four banks, and the spread is zero.
That leaves two cycles for stations that the farthest bank may need.
At ``LANES`` = 16 the high half-beat register completes beat 0 in cycle 8, so ``tblN_valid`` rises in cycle 10
and one spare cycle remains.
The bank's write register is not on this path, so a table with no write keeps its 9 cycles.
A term write whose write cycle falls in the cycles of a table adds one cycle for each write.


Backpressure
============

Each table port has a port stage that holds up to three beats: an output register beside the east pins and a
ring of two entries behind it.
Every ``tblN`` output (data, tag, dist, last and valid) is a flop of the output register, with no logic between
it and the pin.
The stage moves beats as follows:

* when the ring is empty and the output register is empty or hands its beat over in this cycle, an arriving
  beat goes straight into the output register, so the first beat of a table costs no extra cycle
* otherwise the arriving beat is written into the ring
* the output register loads the ring's oldest beat whenever it is empty or hands its beat over

The ring is therefore never left holding a beat while the output register is empty.
A one-hot select kept once for every 64-bit slice chooses the source of the output register (the 4:1 select or
one of the two ring entries), and a one-hot write select chooses the ring entry.

The stall loop holds two registers:

* copy 1, at the port, registers ``tblN_valid and not tblN_ready``
* copy 2, for each bank, registers the OR of copy 1 over the ports that a table of that bank with beats in flight
  targets

A port is in flight for a bank from the command station's ``cmd_valid`` until the table's last beat leaves the
stream station.
The in-flight marks of a bank are held beside it in the band.
Copy 2 is held twice for each bank, once beside the bank and once beside the port stages:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Register
     - Placed
     - Drives
   * - band copy (``u_stall_copy``)
     - in the band beside its bank
     - the bank's ``stall`` pin, the freeze of its stream station, and the clearing of its in-flight marks
   * - strip copy (``u_strip_stall``)
     - in the east strip beside the port stages
     - the freeze of the 4:1 select at every port stage, and with it ``hit``, ``push``, the ring's write enables and
       the bypass into the output register

Both copies of a bank register the same function of the same registers (copy 1 and the bank's in-flight marks) and
have reset copies of equal depth, so they are equal in every cycle.
An RTL assertion in the top checks it.
The bank, its stream station and the selects therefore freeze on copy 2 of their bank in the same cycle, and a
select takes a beat only from a station that advances.

The capacity follows from the loop.
When the output register's beat is refused in cycle ``t``, copy 1 is high in ``t+1`` and copy 2 in ``t+2``, so
the edges at the end of ``t`` and ``t+1`` can still deliver two beats.
With the stage holding only the refused beat in ``t``, as in a steady stream, a stall of three cycles runs as
follows
(ready low in ``t`` to ``t+2``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Cycle
     - ``tblN_ready``
     - Copy 1, copy 2
     - Beat arriving at the edge
     - Beats held after the edge
   * - ``t``
     - low
     - 0, 0
     - yes, into the ring
     - 2
   * - ``t+1``
     - low
     - 1, 0
     - yes, into the ring
     - 3
   * - ``t+2``
     - low
     - 1, 1
     - no, stations frozen
     - 3
   * - ``t+3``
     - high
     - 1, 1
     - no, stations frozen
     - 2
   * - ``t+4``
     - high
     - 0, 1
     - no, stations frozen
     - 1
   * - ``t+5``
     - high
     - 0, 0
     - yes
     - 1

In general, a beat arrives in a cycle only if no beat was refused two cycles before, and a stage that holds a
beat hands it over unless it refuses it.
By induction over the cycles, the stage holds at most one beat plus one for each of the last two cycles in which
it refused, so never more than three.
The output register and two ring entries are exactly enough, and an RTL assertion checks that no beat reaches a
full ring.
Every further register on the stall path would need one more ring entry.

The stall is taken from a port that holds a beat, not from the ready pin alone.
An empty port therefore does not stall its bank, and a scan engine that raises ready only after it sees valid
still receives the first beat.

``tblN_ready`` reaches only flops of its own port stage, through at most two gates:

* the enables of the clock gates (``ivf_clock_gate``) of the output register, one per 64-bit slice
* the one-hot read selects, one copy per slice, and the ring's count, read index and write select
* the valid and last flops of the output register, copy 1 and the table completion flag

The clock gates of the ring entries open with every pushed beat, for the entry that the write select names, whatever
the ready does.
A beat that goes straight into the output register then lands in that entry as well, but only while the ring is
empty, so the copy is never read and the write select does not move.
No ready input reaches a table output in the same cycle.
The valid and last flops clear on the stage's reset input as well as on its local reset copy, a cycle earlier,
so ``tblN_valid`` is low in every cycle in which the stage is in reset.

Copy 2 also cuts the long paths of the loop.
Copy 1 crosses from the strip to the band, and the in-flight marks from the band to the strip, each with a full
cycle.
Each copy then has a short path to the clock gates that it drives, the band copy to those of its bank and stream
station and the strip copy to those of the port stages.
A single copy in the band would reach the ring's clock gates in the strip in the same cycle, over 300 to 550 um.


Floorplan
=========

::

             north: lf_*
      +-+--------+-------------------+-------------------+----+
      | |NW: lf, |     u_bank0 (R0)  |     u_bank1 (R0)  | E  |== tbl0
      | |command |     pins south    |     pins south    | a  |== tbl1
      |w+--------+-------------------+-------------------+ s  |
    W |e| u_probe|  band: write bus, commands, stations  | t  |
    q |s|  pins  |  stall copies, scheduler, queue    -> | strip
    i |t|  W, E  +-------------------+-------------------+    |
      | +--------+     u_bank2 (MX)  |     u_bank3 (MX)  |    |== tbl2
      | |SW: AHB |     pins north    |     pins north    |    |== tbl3
      +-+--------+-------------------+-------------------+----+
             south: AHB-Lite, clocks, resets, scan

The four banks face the band, ``u_bank2`` and ``u_bank3`` mirrored (MX), with every bank pin on the band side.
The outlines are fixed:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``ivf_bank``
     - 178.1 x 170.2
     - 175.9 x 168.0
     - 56.5% (run B6)
   * - ``ivf_probe``
     - 101.5 x 222.3
     - 99.4 x 220.0
     - 55.1% (run P8)
   * - ``ivf_engine``
     - 520.7 x 450.1
     - 518.5 x 447.9
     -

The partitions' utilization is measured on their routed databases by our floorplan check, against the target of 56%.
The macro placement, the pins and the derivation of each size are given in "Floorplan".
The plan derived the band and the strip from the wires that they carry:

* West of ``u_bank1`` the band carries about 1,800 horizontal wires (two 562-bit streams, the 530-bit write bus and
  the commands).
  At its east end all four streams converge, 4 x 562 = 2,248 wires, which at about 22 usable tracks per um on M4
  and M6 need a band of about 110 um.
  The fixed outlines leave it about 107.5 um, and the top has not yet been routed at them.
* The east strip, 48.38 um wide, holds the 4:1 selects, the port stages and the strip copies of the second stall
  registers.
  ``tbl0`` and ``tbl1`` (1,124 wires) run north in it and on M7 over the east part of ``u_bank1``, and ``tbl2``
  and ``tbl3`` run south.

Each table port takes a quarter of the east edge, ``tbl0`` at the top, so that the output registers of a port
spread along the strip beside their own pins.
When the ports shared halves of the edge, the port stages crowded the band's east end.

A west strip of rows, 1.62 um wide and taken from the east strip, runs between the west edge and the probe.
It holds one buffer for each query and index port at its pin.
The first global route of the top overflowed when these buffers found rows only east of the probe (run T10),
because each such net then crossed the probe twice, and the top has no horizontal track over a partition.

We recheck the track counts per layer, after power vias and pin access, at the global route of the top.
Plain channels between abutting partitions are at most 10 um.

Partitions route on M1 to M6 and the top on M1 to M7.
A top wire crosses a partition only vertically on M7, so every horizontal bus of the top runs in the band or the
strip.
M8 and M9 carry power.

Each partition has its own grid up to M6 with pins there, and the top has a mesh on M8 and M9 fed at the bump
points.
For static IR drop we take 3.5 mW for each 256x128 or 64x256 macro and 2 mW for each 256x64 or 256x32 macro.
A bank then carries 35 mW of macro power and the probe 18 mW, and the cells add the power of the workload run.
The limit of 3% per rail is shared between the levels because their drops add.
Each partition gets 1% and the top 2%.


Clocking
========

``clk`` enters at the south edge of the top.
The top tree feeds the clock pin of each partition early by the mean clock arrival at that partition's registers,
which the partition's flow writes beside its views for SS, TT and FF, so that the partitions' registers and the
top's share one mean at every corner.
Each partition builds its own tree.
The bank clocks its SRAMs through a branch of its own, with the upper macro row on the registers' mean and the lower
row about 45 ps ahead of it at FF, because the lower row's write data come from the write register with little
delay and the SRAMs need 50 ps of hold.
The probe keeps the tree builder's macro tree.

Port delays count from the mean clock arrival at the port registers, so insertion delay is not charged to the port
budgets.
Every register on a ``clk`` port path must lie within the port-skew window of that mean (5% of the period, 45 ps).
The ``tbl`` registers in the east strip and the ``lf`` registers in the NW corner lie about 500 um apart, and the
top tree balances them to each other.
Hold is checked at the fast corner.

``hclk`` (400 MHz, asynchronous to ``clk``) clocks only the AHB slave and the fabric side of its crossing.
Every crossing between the domains is in that block: two-flop synchronizers (``ivf_sync``), the request and
acknowledge with held data, and the reset synchronizers.

Clock gates are ``ICGx1`` cells behind the ``ivf_clock_gate`` wrapper, with ``test_mode`` on their test enable.
The top's tree copies each gate once for every cluster of its registers, so that no gate is clocked ahead of its
registers by a tree of its own.
The bank stream and the top's stream stations freeze through them.


Resets
======

Flops use synchronous reset, because the kit's scan flops have no asynchronous reset.
Only control state is reset (valid bits, counters, state machines, pointers and readys), and no memory is cleared.

Core reset ``rst_n``
   ``rst_n`` enters ``ivf_reset_sync``, whose two flops are the only asynchronous-assert flops of the core domain.
   Its output is distributed through three stages of plain flops: one at the synchronizer, one copy per unit in the
   top, and one at every unit (inside each partition).
   Every unit therefore enters and leaves reset on the same edge, three cycles after the synchronizer output
   changes, and the reset is timed like any other path.
   The second-stage copies and the third-stage registers of the top's units are marked keep in the RTL, so
   synthesis keeps each as a flop of its own.
   Every copy is then placed near its unit, and each unit drives a local reset tree.
   A partition has a single third-stage register and needs no mark.
   Every reset net is buffered like any other net.
   Every ready and valid output of a unit is the AND of a flop and its local reset, so no port accepts a transfer
   while the logic behind it is in reset.
   ``tblN_valid`` is the exception, because every table output comes straight from a flop.
   Its flop also clears on the port stage's reset input, a cycle ahead of the local copy (section "Backpressure").

Fabric reset ``hresetn``
   ``hresetn`` enters its own ``ivf_reset_sync`` in the ``hclk`` domain and is used synchronously by the AHB slave.
   It also clears ``held_valid`` directly, as described in "AHB-Lite slave".

Each domain's reset state is synchronized into the other through ``ivf_sync``.
The core state sent to the fabric is taken at the depth of the units, so the fabric cannot see the core out of
reset before its units are.
The fabric state sent to the core is a registered copy of the fabric reset.
While the core sees the fabric in reset it drops ``ack`` and takes no request.
The core reset clears ``ack`` as well.
If the core takes a request in one of the last two ``clk`` cycles before its units enter reset, ``ack`` is high
for only one or two cycles (at most 1.82 ns), and the fabric, which samples every 2.5 ns, can miss it.
The fabric then sees the core in reset and ends the access with ERROR, although the core performed it.
We accept this outcome and state it in "Interface", because either response leaves the same state.
The reset returns ``CTRL`` to zero, and a read that ends with OKAY returns the value captured before the reset.
Keeping ``ack`` out of the core reset would not be enough on its own, because a take in the last cycle raises
``ack`` on the edge at which the core state falls, and the two synchronizers can then see them in either order.
From three cycles before the reset the pulse lasts 2.73 ns and is always seen.
After its own reset each side waits three edges for its synchronizers to settle before it takes part in the
handshake.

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

The minimum lengths listed with the ports in "Interface" are derived as follows.

Every core unit is cleared by one edge in reset, because each clock-gate enable includes the reset.
What sets the length of ``rst_n`` is the handshake.
An access that the core has not taken when the reset comes must end with ERROR, so the fabric must see the core
in reset after it has seen ``ack`` low.
The core state is low from the third or fourth ``clk`` edge after ``rst_n`` falls to the fifth or sixth edge after
it rises, which is at least as long as ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Core state low, seen by the fabric
     - ns
   * - phase of ``hclk`` to the first fabric edge
     - 2.5
   * - two synchronizer stages
     - 5.0
   * - one more fabric edge, because ``ack`` can be seen low one edge after the core state
     - 2.5
   * - setup and hold window of the first stage
     - 0.1
   * - total, 12 ``clk`` cycles of core state and so of ``rst_n``
     - 10.1

We specify 16 cycles, which leaves a margin of four.

For ``hresetn`` we count every step in series, which gives an upper bound.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step of ``hresetn``
     - ``hclk`` cycles
     - ns
   * - reset synchronizer, two stages
     - 2
     - 5.0
   * - registered fabric reset state, with ``req`` cleared
     - 1
     - 2.5
   * - core synchronizer sees the fabric reset state and drops ``ack`` (phase, two stages and one edge, 3.6 ns)
     - 2
     - 5.0
   * - the fabric's ``ack`` synchronizer sees ``ack`` low (phase and two stages)
     - 3
     - 7.5
   * - total
     - 8
     - 20.0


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

The flow's constraints set no case analysis on ``scan_en`` and ``test_mode``, and bound them as given in
"Port budgets".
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
(results all in bank 0, with lists 8 to 27 tied for every query and a third query whose 16 results are all tied), ``saturation``, ``small``
and ``everyport`` (one query whose 16 results come as four runs of the four banks, each run one bank on from the
last, so that tables requested back to back meet every bank on every port).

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
       Prints ``query_cycles`` and writes the activity used for power.
   * - ``latency``
     - Ready held high, no contention.
       Prints ``latency_cycles`` (largest over the four banks) and ``latency_spread_cycles``.
   * - ``backpressure``
     - Random ready, a one-cycle ready dip in mid-table, a table issued to a port whose ready is already low, and a
       600-cycle stall in mid-table across the term writes of the next query.
       Every table arrives whole and in order.
   * - ``onebank``
     - Back-to-back tables in bank 0, one table per 16 cycles at 32 lanes, and ties in ``d`` ranked by ascending
       list number.
       Then each query reaches an idle probe while the tables of the query before stream through bank 0, and the
       term writes show as 16 one-cycle gaps in that stream, 16 cycles apart, at the same offset from the query's
       last beat for every query.
   * - ``arbitration``
     - ``idx_valid`` rises after each of the four query beats and in the same cycle as a first query beat.
       The query takes its four beats, the index beat follows when the probe is idle, and neither port stalls for
       good.
   * - ``saturation``
     - Distances that saturate high, terms and cross terms that saturate INT16 both ways, and ties in ``d``.
   * - ``emptyport``
     - Scan engines that raise ready only after they see valid.
   * - ``termstall``
     - On the ``onebank`` case, the tables of each query stream through bank 0 across the term writes of the next.
       The first and last queries run with ready high and give the offset of the writes from the gaps in the
       stream.
       The eight queries between run every port on a 17-cycle ready pattern with stalls of 3 to 12 cycles, so each
       write falls one cycle further into the pattern.
       The bench infers each bank stall from the ports and counts the term writes at the macros in its first, a
       middle and its last cycle and in the cycle after it, and the run fails if a position gets none.
       Each table arrives with 16 beats and none repeated.
   * - ``ahb``
     - Every register, reset value and access type, ERROR on unmapped addresses and other sizes, and ENABLE.
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, in mid-traffic, during a stall, from a random start state and in each
       cycle of an AHB crossing.
       No handshake completes in reset, and an access follows in the first cycle after the reset ends.
       An access that the core takes in the last two ``clk`` cycles before its units enter reset may end with
       either response, and every other access ends as "Interface" states.
       The take is not seen at the ports, so the bench places it from the address phase: ``req`` rises at the
       first ``hclk`` edge after it and the core takes it at the third ``clk`` edge after that.
       Four ``hclk`` cycles are within 1 ps of eleven ``clk`` cycles, so each access starts at a random one of four
       ``hclk`` edges to meet ``clk`` at each of its four phases.
   * - ``reset_fabric``
     - The same for ``hresetn`` alone, with the core traffic running on.
       Then, on a bus whose default slave drives ``hready`` high after the reset, a transfer to ``ID``, ``CTRL``, a
       counter and an unmapped address has its address phase at the second, third and fourth ``hclk`` edge after
       ``hresetn`` rises.
       Each is served with its own response, and a write to ``CTRL`` takes effect.
       A held ``CTRL`` write that a second ``hresetn`` pulse cuts before the slave leaves reset is dropped, the
       slave serves nothing when it leaves reset, and ``CTRL`` keeps its value.
   * - ``reset_both``
     - Both resets together at their minimum lengths, from a random start state, with random overlap and
       release order.

Our own scripts cover what the ``signoff`` command does not:

* a scan shift simulation through every chain
* a latency simulation of the top's RTL with the partitions' final netlists, in which the ``everyport`` case puts
  every bank on every port and each count must be 9, equal, and within the limit
* a short four-state simulation (Icarus) in which no control output is unknown after reset
* a proof by k-induction (SymbiYosys, ``formal/prove_queue.sh``) that the request queue with its registered head
  fields gives the same outputs as the queue of commit ``3e9fe82`` without them, the head fields while
  ``head_valid`` is high, and that with the scheduler behind either queue every output of the scheduler is the same
  in every cycle
* flat timing across the hierarchy with extracted parasitics
* utilization, channels, SLVT share, port skew, insertion delay and clock-tree slew
* the CI check of the placed design and the flow settings against the floorplan and scan targets


Planned sizes
=============

The plan estimated the cells of each level, and the count at first synthesis sets ``LANES`` within 16 to 32.
The top's registers alone come to about 11,100 flops: four port stages of 3 x 561 bits (6,730), four stream
stations of 562 bits (2,250), the write-bus register (530) and the queue of 32 x 49 bits (1,570).
With the selects, repeaters and hold buffers the plan expected the top near 20,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Plan estimate
     - First synthesis
     - Planned now
     - Macros
   * - ``ivf_probe``
     - 20,000
     - 30,634
     - about 30,600
     - 6
   * - ``ivf_bank`` (each of four)
     - 20,000
     - 7,296
     - about 7,300
     - 10
   * - ``ivf_engine`` (own cells)
     - about 20,000
     - 26,437
     - about 26,400
     - 0

The first synthesis was yosys mapped to ASAP7 at SS, before placement, with the partitions as black boxes in the
top.
At ``LANES`` = 16 the bank came to 5,558 cells.
We keep ``LANES`` = 32 because it comes nearest the planned 20,000.
These are first-synthesis figures, and the runs records give the flow's own counts.
