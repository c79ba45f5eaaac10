Placement of the top
====================

``make place LEVEL=ivf_engine`` reads the partitions through abstracts written from their placed databases (LEF and
a timing model a corner).
Each run below is at SS with 5% OCV, 30 ps setup uncertainty and an ideal clock, with no timing repair, and each
diagnosis comes from the setup report and a list of failing endpoints grouped by unit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - cause found
     - change that followed
   * - T1
     - ``ba7726b``
     - -1,258
     - -5,552,535
     - the partitions' timing models carried 1.2 to 3.8 ns of clock insertion from their unbuilt trees, and
       ``scan_en`` was timed at 909 ps into 11,800 scan flops (-766 ps)
     - models written with an ideal clock; ``scan_en`` and ``test_mode`` bounded to half the shift period
       (``3f391fb``)
   * - T2
     - ``3f391fb``
     - -424
     - -203,846
     - Yosys merged every unit's reset register into one flop; the port stall fed the 32-bit ``STALL_COUNT`` adder
       across the die (-299 ps); ``tblN_ready`` reached the enables of the 561-bit port register (-114 ps)
     - reset registers kept, counter events registered, port stage rebuilt as a ring (``c859ced``)
   * - T3
     - ``c859ced``
     - -432
     - -15,652
     - a scan hop across ``u_bank2`` on a badly buffered wire, and ``idx_valid`` reaching the counters' event
       register in the south-west (-198 ps)
     - handshake events registered at the pins, top scan ports at 5% (``7f426d6``)
   * - T4
     - ``cf61f3b``
     - -134
     - -11,186
     - the new event register was still placed beside the counters
     - the probe registers the events beside its west pins (``4af15ab``)
   * - T5
     - ``4af15ab``
     - -48.4
     - -14,498
     - every failing endpoint (1,434) is a ``tblN`` output: the ring's read index fans out to 561 selects through
       three buffer levels before the 3:1 select and the pin
     - one-hot read select copied for every 64-bit slice (``cab3391``)
   * - T6
     - not committed
     - -394
     - -274,887
     - fences for the port stages in the east strip: the placer's buffers join no group and were pushed out of the
       fences, and detailed placement moved cells up to 129 um
     - fences dropped
   * - T7
     - ``cab3391``
     - -34.9
     - -87.2
     - two ports' outputs still lie 35 ps short
     - none yet: the port stages sit at the east end of the band rather than in the east strip

The last run also needed detailed placement to move a repair buffer that had landed over a partition, where the top
has no rows, so the legalizer may now move a cell up to 189 um across and 94 um up or down.

On the last run the top holds 45,733 placed cells (10,042 taps, 10,917 repair buffers, 5 partitions), 65% of its
core with the partitions counted, and 0% SLVT.
With the partitions the engine places about 111,000 cells without taps, against the planned 114,000.

The layout picture (``ivf_engine_place.png``) shows the weakness left: the top's logic gathers at the east end of the
band, the north-west and south-west corners hold almost none of it, and nothing holds the port stages in the east
strip.
Fences failed (T6), so a soft guide, or fences whose repair buffers join their group, is the next thing to try.
Hold, the clock tree and routing were not run.
