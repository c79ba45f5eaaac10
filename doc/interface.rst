=========
Interface
=========

The engine ``ivf_engine`` takes queries and index data on its west edge, sends list-fetch requests north and
streams distance tables east to four scan engines.
It is configured over AHB-Lite on its south edge.
Every port except AHB-Lite is synchronous to ``clk`` (909 ps).
The AHB-Lite port is synchronous to ``hclk`` (2.5 ns), which is asynchronous to ``clk``.


Ports
=====

The budget is the external part of the path, as a share of the period of the port's clock.
It is the input delay of an input or the output delay of an output.
It counts from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 7 7 7 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     -
     - core reset, active low, asynchronous, at least 16 ``clk`` cycles
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - none
     - south
     -
     - fabric reset, active low, asynchronous, at least 8 ``hclk`` cycles
   * - ``qry_data``
     - in
     - 256
     - clk
     - west
     - 40%
     - one query beat, dimension ``32k+i`` of beat ``k`` in bits ``[8i+7:8i]``
   * - ``qry_tag``
     - in
     - 8
     - clk
     - west
     - 40%
     - query tag, the same on all four beats of a query
   * - ``qry_valid``
     - in
     - 1
     - clk
     - west
     - 40%
     - query beat offered
   * - ``qry_ready``
     - out
     - 1
     - clk
     - west
     - 40%
     - query beat taken
   * - ``idx_data``
     - in
     - 256
     - clk
     - west
     - 45%
     - one index beat
   * - ``idx_addr``
     - in
     - 16
     - clk
     - west
     - 45%
     - index address, see `Index address map`_
   * - ``idx_valid``
     - in
     - 1
     - clk
     - west
     - 45%
     - index beat offered
   * - ``idx_ready``
     - out
     - 1
     - clk
     - west
     - 45%
     - index beat taken
   * - ``tblN_data``
     - out
     - 512
     - clk
     - east
     - 50%
     - one table beat, N = 0 to 3
   * - ``tblN_tag``
     - out
     - 16
     - clk
     - east
     - 50%
     - ``{query tag, 1'b0, list}``
   * - ``tblN_dist``
     - out
     - 32
     - clk
     - east
     - 50%
     - coarse distance ``d`` of the list
   * - ``tblN_last``
     - out
     - 1
     - clk
     - east
     - 50%
     - high on beat 15
   * - ``tblN_valid``
     - out
     - 1
     - clk
     - east
     - 50%
     - beat offered
   * - ``tblN_ready``
     - in
     - 1
     - clk
     - east
     - 50%
     - beat taken by scan engine N
   * - ``lf_data``
     - out
     - 64
     - clk
     - north
     - 40%
     - list-fetch request, see `List-fetch request`_
   * - ``lf_valid``
     - out
     - 1
     - clk
     - north
     - 40%
     - request offered
   * - ``lf_ready``
     - in
     - 1
     - clk
     - north
     - 40%
     - request taken
   * - ``hsel``
     - in
     - 1
     - hclk
     - south
     - 50%
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - south
     - 50%
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - south
     - 50%
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - south
     - 50%
     - write when high
   * - ``hsize``
     - in
     - 3
     - hclk
     - south
     - 50%
     - transfer size, only 2 (word) is served
   * - ``hwdata``
     - in
     - 32
     - hclk
     - south
     - 50%
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - south
     - 50%
     - bus ready
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - south
     - 50%
     - slave ready
   * - ``hresp``
     - out
     - 1
     - hclk
     - south
     - 50%
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - hclk
     - south
     - 50%
     - read data
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     -
     - scan shift enable, low in functional use, changed only between shift and capture
   * - ``test_mode``
     - in
     - 1
     - none
     - south
     -
     - forces every clock gate open, low in functional use, changed only between shift and capture
   * - ``scan_in``
     - in
     - 24
     - clk
     - south
     - 5%
     - scan chain inputs, bit 23 on ``hclk``
   * - ``scan_out``
     - out
     - 24
     - clk
     - south
     - 5%
     - scan chain outputs, bit 23 on ``hclk``

The ports are declared in the order of the table.


Valid and ready
===============

The ``qry``, ``idx``, ``tblN`` and ``lf`` ports follow one rule:

* a transfer happens at the rising edge of ``clk`` that ends a cycle in which valid and ready are both high
* once valid is high it stays high, with its data unchanged, until the transfer
* a sender does not wait for ready before it raises valid
* a receiver may wait for valid before it raises ready

The engine obeys this on ``tblN`` and ``lf``, and it relies on it on ``qry`` and ``idx``.
Every ready and valid output of the engine comes from a register, and no input reaches an output in the same cycle.
``idx_ready`` and the ``qry_ready`` of a query's first beat rise only in the cycle after the engine sees the
matching valid, and ``qry_ready`` then stays high for beats 1 to 3.
While the logic behind a port is in reset, its ready or valid output is low.
A reset is the only case in which an engine valid falls without a transfer.

``tblN_valid``, ``tblN_last`` and ``lf_valid`` are reset.
``tblN_data``, ``tblN_tag``, ``tblN_dist``, ``lf_data`` and ``hrdata`` come from data registers without reset, so
they are unknown until first loaded and carry meaning only with their valid or a completed read.
``tblN_last`` also carries meaning only with ``tblN_valid``.

Every ``tblN`` output (data, tag, dist, last and valid) is driven by a flop of the port's output register beside
the east pins, with no logic between the flop and the pin.
``tblN_ready`` reaches only flops and clock-gate enables of its own port, so it reaches no output in the same
cycle.
The outcome of a cycle at a table port is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``tblN_valid``
     - ``tblN_ready``
     - Outcome at the end of the cycle
   * - low
     - any
     - no transfer, and the port does not stall its bank; a beat that arrives is offered in the next cycle
   * - high
     - high
     - the beat transfers; the next beat, if the port holds or receives one, is offered in the next cycle with no
       gap, and otherwise ``tblN_valid`` falls
   * - high
     - low
     - no transfer; the beat and every ``tblN`` output stay unchanged, and the port stalls its bank from two
       cycles later while it keeps taking the beats already on their way

A query is four beats in order (``k`` = 0 to 3).
A table is 16 beats in order (``w`` = 0 to 15) on one port, and ``tblN_valid`` may be low between its beats.
Tables on one port do not interleave, and tables on different ports are independent of each other.


List-fetch request
==================

The engine offers one request per result, in strict order: the queries in the order of acceptance, and the 16
results of a query nearest first.
A request is issued in the cycle before ``lf_valid`` rises, and its fields are fixed then.
Its scan port is the lowest-numbered port that is free in that cycle.
A port is busy from the cycle in which its request is offered to the cycle after the one in which the last beat
of its table transfers.
It can be chosen again from the second cycle after that transfer, so a request that names it can be offered from
the third.
After a handshake ``lf_valid`` is low for at least one cycle.
The table of a request leaves on the port named in the request, after the request's handshake.
Its first beat follows with the latency given in the specification (section "Latency").

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``lf_data`` bits
     - Contents
   * - ``[6:0]``
     - list
   * - ``[7]``
     - 0
   * - ``[15:8]``
     - query tag
   * - ``[17:16]``
     - scan port
   * - ``[19:18]``
     - 0
   * - ``[23:20]``
     - ``CTRL.ENGINE_ID`` when the request was issued
   * - ``[63:24]``
     - 0


Table beat
==========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Contents
   * - ``tblN_data``
     - beat ``w`` of the table of list ``l``, entries ``32w`` to ``32w+31``, entry ``e`` in bits
       ``[16(e mod 32)+15 : 16(e mod 32)]`` as ``sat16(X(l,e) + Q(e))``
   * - ``tblN_tag``
     - ``[15:8]`` query tag, ``[7]`` 0, ``[6:0]`` list
   * - ``tblN_dist``
     - ``d(l)``, saturated to 32-bit signed, the same on every beat
   * - ``tblN_last``
     - high on beat 15 only

The arithmetic is given in the specification (section "Arithmetic and number formats").


Index address map
=================

Every index beat is 256 bits at one address.
Bits of ``idx_addr`` that are not named below are ignored.
The last column gives the cycles from one accepted beat to the next while ``idx_valid`` stays high, because a beat
is written one macro word a cycle and ``idx_ready`` stays low meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 48 10

   * - ``[15:14]``
     - Region
     - Fields
     - Beat contents
     - Cycles
   * - 0
     - centroid
     - ``[8:2]`` list ``l``, ``[1:0]`` beat ``k``
     - dimensions ``32k`` to ``32k+31`` of ``c(l)``, dimension ``32k+i`` in bits ``[8i+7:8i]``
     - 3
   * - 1
     - norm
     - ``[3:0]`` group ``g``
     - norms of lists ``8g`` to ``8g+7``, list ``8g+i`` in bits ``[32i+31:32i]``, unsigned
     - 9
   * - 2
     - codebook
     - ``[5:1]`` subspace ``m``, ``[0]`` half ``h``
     - codewords ``8h`` to ``8h+7`` of ``m``, dimension ``i`` of codeword ``8h+n`` in bits ``[32n+8i+7:32n+8i]``
     - 5
   * - 3
     - cross term
     - ``[11:5]`` list ``l``, ``[4:1]`` table beat ``w``, ``[0]`` half ``h``
     - entries ``32w+16h`` to ``32w+16h+15`` of ``X(l,·)``, entry ``32w+16h+n`` in bits ``[16n+15:16n]``
     - 2

When beats of different regions follow each other, the earlier beat's row gives the spacing.
Once a beat is written, with the probe idle and ``CTRL.ENABLE`` set, a beat whose ``idx_valid`` rises in cycle ``v``
is accepted in cycle ``v+1``.

A cross-term word is sent as two beats.
The half-0 beat is held and writes nothing by itself.
The next half-1 beat writes the 512-bit word {half 1, held half 0} to table beat ``w`` of list ``l`` in bank
``l[6:5]``.
The half-1 beat must therefore be the next cross-term beat after its half 0.
Every table of a query whose first beat is accepted after an index beat uses the data of that beat.


Partition pins
==============

The bank and the probe are handed over as hard blocks, so their pins are given here as well.
Every pin except ``clk``, ``scan_en`` and ``test_mode`` is synchronous to ``clk``, and its budget is given in "Port
budgets".
Both partitions take ``rst`` (active high) from the top's second reset stage and register it once more, and both
have the scan pins ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Bank pins
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - a command, high for one cycle; the command fields below are read only in that cycle
   * - ``cmd_list``
     - in
     - 5
     - local list, the list number mod 32
   * - ``cmd_slot``
     - in
     - 2
     - query slot of the table
   * - ``cmd_port``
     - in
     - 2
     - scan port of the table, carried on ``out_port`` with every beat
   * - ``cmd_tag``
     - in
     - 16
     - ``[15:8]`` query tag, ``[7]`` 0, ``[6:5]`` the bank's own number, ``[4:0]`` ``cmd_list``, so ``[6:0]`` is
       the list; carried on ``out_tag``
   * - ``cmd_dist``
     - in
     - 32
     - ``d`` of the list, carried on ``out_dist``
   * - ``cmd_taken``
     - out
     - 1
     - high for one cycle, in the cycle after the read sequencer takes the command (``c+1`` for ``cmd_valid`` in
       cycle ``c`` at an idle bank)
   * - ``read_done``
     - out
     - 1
     - high for one cycle when the last word of a table moves into the read data registers
   * - ``read_done_slot``
     - out
     - 2
     - query slot of that table, with ``read_done``
   * - ``wr_en``, ``wr_kind``, ``wr_addr``, ``wr_data``
     - in
     - 1, 1, 9, 512
     - write port, see below
   * - ``stall``
     - in
     - 1
     - freezes every stage of the stream in the same cycle
   * - ``out_valid``
     - out
     - 1
     - a beat, taken at the end of every cycle in which ``out_valid`` is high and ``stall`` is low, and offered
       again otherwise
   * - ``out_last``
     - out
     - 1
     - high on beat 15; carries meaning only with ``out_valid``
   * - ``out_port``, ``out_tag``, ``out_dist``
     - out
     - 2, 16, 32
     - the command's fields, the same on every beat of the table
   * - ``out_data``
     - out
     - 512
     - table beat, in the layout of ``tblN_data``

The top offers a command to a bank only after the ``cmd_taken`` of the one before, so at most one command waits in
the bank.
With ``cmd_valid`` in cycle ``c`` and no stall or write, ``read_done`` is high in ``c+18`` at 32 lanes and ``c+34`` at
16 lanes, and later when writes or a freeze delay the reads.
A bank stalled by one port keeps its command input open, and a command that arrives then waits in the bank.

The probe writes the bank memories through one write bus.
The band registers it once for all four banks, and every bank registers it once more beside its pins.
A write that the probe drives in cycle ``c`` is at the bank pins in ``c+1`` and takes the bank's macros in
``c+2``, its write cycle.
The top's slot tracker counts a term beat from the band's copy in ``c+1``.
The bank's write inputs end on that register, and no pin of the write port reaches a macro in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Bank pin
     - Bits
     - Register at the pin and contents
   * - ``wr_en``
     - 1
     - enable register, reset to 0, loaded every cycle
   * - ``wr_kind``
     - 1
     - 1 for a query term, 0 for a cross term, loaded with each write
   * - ``wr_addr``
     - 9
     - word address, loaded with each write.
       A query term has its slot in ``[5:4]``, its table beat in ``[3:0]`` and zero in ``[8:6]``.
       A cross term has its group in ``[8]``, its local list mod 16 in ``[7:4]`` and its table beat in ``[3:0]``.
   * - ``wr_data``
     - 512
     - the macro word, loaded with each write

A write is never refused and never held by a stall.
In its write cycle it takes every macro of the bank, so the read of that cycle is skipped, or repeated a cycle later
when the bank is frozen.
A write that is in the register when a core reset starts still takes the macros in the first cycle of the reset.

Probe pins
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``qry_*``, ``idx_*``
     - in, out
     - as the ports
     - the engine's query and index ports, each through one buffer at the engine's pin
   * - ``enable``
     - in
     - 1
     - ``CTRL.ENABLE``, registered on entry
   * - ``queue_room``
     - in
     - 1
     - the request queue has room for the 16 results of a query
   * - ``res_valid``
     - out
     - 1
     - a result, high in 16 consecutive cycles for the 16 results of a query, nearest first, only when
       ``queue_room`` was high in the cycle before the first
   * - ``res_list``, ``res_dist``, ``res_tag``, ``res_slot``
     - out
     - 7, 32, 8, 2
     - list, ``d``, query tag and query slot of the result, with ``res_valid``
   * - ``slot_free``
     - in
     - 4
     - one bit per query slot, high when the terms of that slot may be written
   * - ``wr_en``
     - out
     - 4
     - one enable per bank, all four for a query term and the bit of bank ``l[6:5]`` for a cross term of list ``l``
   * - ``wr_kind``, ``wr_addr``, ``wr_data``
     - out
     - 1, 9, 512
     - as at the bank pins, valid in the cycle in which a bit of ``wr_en`` is high
   * - ``busy``
     - out
     - 1
     - registered busy flag of the probe, as read in ``STATUS.IDLE``
   * - ``query_beat``, ``index_beat``
     - out
     - 1, 1
     - a query beat or an index beat was accepted, one cycle late, for the event counters


AHB-Lite registers
==================

Only word accesses (``hsize`` = 2) are served.
A transfer is sampled when ``hsel``, ``htrans[1]`` and ``hready`` are high, also while the slave is still held in
reset after ``hresetn`` rises (see `Resets at the ports`_).
An unmapped or unaligned address, or another size, gets a two-cycle ERROR response.
A write to a read-only register, or to a bit that reads 0, is ignored with OKAY.
``ID`` is answered with no wait state.
An access to a core register crosses into ``clk`` and back, and takes wait states (``hreadyout`` low).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 14 42

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x4956_4601
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x0000_0000
     - see below
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - 0x0000_0003
     - see below
   * - 0x010
     - ``QUERY_COUNT``
     - RO
     - core
     - 0
     - queries accepted, counted at the last query beat
   * - 0x014
     - ``TABLE_COUNT``
     - RO
     - core
     - 0
     - tables delivered, counted at the transfer of each last beat, once per table also when two ports finish
       together
   * - 0x018
     - ``INDEX_COUNT``
     - RO
     - core
     - 0
     - index beats accepted, both halves of a cross-term word counting
   * - 0x01C
     - ``STALL_COUNT``
     - RO
     - core
     - 0
     - cycles in which at least one table port holds valid with ready low

Every other address in 0x000 to 0xFFC is unmapped.
The counters are 32 bits wide and wrap.
They follow their events by up to three cycles, because each event is registered twice on its way to the
counter.
Core registers take their reset values on a core reset only.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - ``CTRL[0]``
     - ``ENABLE``
     - 0
     - while 0, no new work is accepted (see `Where requests meet`_)
   * - ``CTRL[7:4]``
     - ``ENGINE_ID``
     - 0
     - copied into ``lf_data[23:20]``
   * - ``STATUS[0]``
     - ``IDLE``
     - 1
     - the probe is not busy, the request queue is empty and no port is busy
   * - ``STATUS[1]``
     - ``QUEUE_EMPTY``
     - 1
     - the request queue is empty
   * - ``STATUS[13:8]``
     - ``QUEUE_LEVEL``
     - 0
     - requests in the queue, 0 to 32; a request offered on ``lf`` has left the queue and is not counted

The probe is busy while it holds a query, computes, writes an index beat or holds results.
Its busy flag is registered, so ``IDLE`` can still read 1 in the cycle after a query's first beat is accepted.
A port is busy as given in `List-fetch request`_.

A read of a core register returns its value in the cycle in which the core takes the request.
A write to ``CTRL`` takes effect at the ports before the access completes on the bus.


Resets at the ports
===================

``rst_n`` and ``hresetn`` may be asserted at any time and in any order.
The core units enter reset on the third or fourth ``clk`` edge after ``rst_n`` falls, and leave it on the fifth
or sixth edge after ``rst_n`` rises.
Transfers completed before the units enter reset count as done, and their work is then dropped.
From the cycle in which the units enter reset, ``qry_ready``, ``idx_ready``, ``lf_valid`` and every ``tblN_valid``
are low.
After the reset ``qry_ready``, ``idx_ready`` and ``lf_valid`` cannot rise before ``CTRL.ENABLE`` is set again.
A table that was cut by the reset does not show its last beat.

The fabric learns of a core reset through a two-flop synchronizer.
A core register access whose address phase is sampled while the core is in reset, or at the first ``hclk`` edge
after the core units leave it, gets ERROR.
One sampled at the second edge may get either response, and one sampled at the third edge or later is served.
Every access sampled later than six ``clk`` cycles and three ``hclk`` cycles after ``rst_n`` rises is therefore
served.
These rules hold for every access except one that the slave keeps through a fabric reset or samples in its first
three cycles out of reset, which follows the rule below.
``ID`` reads normally during a core reset.

The AHB slave leaves reset on the second or third ``hclk`` edge after ``hresetn`` rises.
Its ``hreadyout`` is low from the first ``hclk`` edge after ``hresetn`` falls to the first edge after the slave leaves
reset, unlike the usual AHB-Lite reset value.
A transfer to the engine whose address phase completes before the slave leaves reset, on the ``hready`` of another
slave, is kept by the slave.
Its data phase takes wait states until the slave leaves reset, and the slave then starts it.
The slave's synchronizers settle on the third ``hclk`` edge after it leaves reset.
A kept core register access, and one sampled in the first three cycles after the slave leaves reset, waits for
them.
It then gets ERROR if the fabric still sees the core in reset, and is otherwise served normally.

We assume that ``hresetn`` is the reset of the bus itself:

* no address phase to the engine completes while ``hresetn`` is low
* every master drives ``htrans`` IDLE until the first ``hclk`` edge after ``hresetn`` rises, so the earliest
  address phase completes at the second edge

The bus may have several slaves and a default slave that drives ``hready`` high after the reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Index beat against a query
     - Index loads and queries exclude each other, and the choice is made only at query boundaries.
       Once the first beat of a query is accepted, beats 1 to 3 are always taken.
       An index beat is accepted only when the probe is idle, with no query held, no query work in progress and
       no results waiting to enter the queue.
       While an index beat waits, no new query is accepted.
       ``qry_ready`` and ``idx_ready`` are never high in the same cycle.
   * - Index beat and first query beat in the same cycle
     - At a query boundary both readys are low, and the index beat wins.
       It is accepted when the probe is idle, and no query starts before it.
       A first query beat taken in the cycle in which ``idx_valid`` rises (``qry_ready`` already high) starts its
       query, and the index beat follows when the probe is idle again.
   * - Term or cross-term write against a table read in the same bank
     - The write takes the bank's macros in its write cycle, the read skips that cycle, and the table stream shows
       a gap of one cycle.
       The table arrives whole and in order.
   * - Term write during a stall
     - A write whose write cycle is frozen takes the read that the freeze holds, and the bank freezes one more cycle
       with its output invalid.
       A write cycle in the first cycle after a stall is an ordinary write with a gap.
       The table arrives whole and in order, with no beat repeated.
   * - Two tables for one port
     - Never.
       A port serves one table at a time, and the next request for it is issued only after the last beat of the
       current table has transferred.
   * - Two tables for one bank
     - The second request is issued only after the bank has taken the first command.
       The bank starts the second table right after the last read of the first, and each table leaves in order on
       its own port.
   * - Cross-term write to a list whose table is being read
     - The order is free per word.
       Each beat carries its word as read at that time.
       A beat read before the write carries the old word, and one read after it the new word.
       At 16 lanes each half of a word is read on its own, so this holds for each half (entries ``32w+16h`` to
       ``32w+16h+15``).
   * - Query-term write to a slot still being read
     - Never.
       The probe writes a slot only after every table of the query that last used it has been read.
   * - AHB access during a core reset
     - ERROR for every core register as given in `Resets at the ports`_, including an access already waiting when
       the reset arrives.
       An access that the core took three or more ``clk`` cycles before its units enter reset completes with
       OKAY, and a read returns the value of before the reset.
       An access taken in the last two ``clk`` cycles before the units enter reset ends with either OKAY or ERROR.
       A write taken then is undone by the reset in both cases, and a read that ends with OKAY returns the value
       of before the reset.
       No access hangs.
   * - AHB access during a fabric reset
     - None while ``hresetn`` is low, because the bus is in reset with the slave.
       A transfer whose address phase completes after ``hresetn`` rises but before the slave leaves reset is kept
       and answered after the slave leaves reset (see `Resets at the ports`_).
       If ``hresetn`` falls again before the slave leaves reset, the kept transfer is dropped, nothing is served
       for it and no register changes.
   * - ``CTRL.ENABLE`` cleared while work is in flight
     - Work already accepted completes.
       A query whose first beat was taken still takes its other three beats, and an index beat being written is
       written.
       The probe finishes the queries it holds and moves their results to the queue.
       A request already on ``lf`` stays until it is taken, and every table already requested is delivered.
       Then ``qry_ready`` and ``idx_ready`` stay low, and no new request is issued until ``ENABLE`` is set again.
   * - ``CTRL.ENGINE_ID`` written while a request is offered
     - The offered request keeps the value it had.
       The next request issued carries the new value.
