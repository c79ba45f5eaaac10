Top routed, and gatesim from random starts
==========================================

Gatesim from random starts (bank B4, probe P6)
----------------------------------------------

Every gatesim run had stopped at time zero on RTL assertions of the top and the probe (``ivf_probe_intake.sv``
and ``ivf_slot_tracker.sv``), which read registers that start from a random state before the reset reaches them.
The bench now holds the design's assertions off from time zero until ``start_up()`` has kept every unit in reset
for more than 20 cycles. ``signoff run --only gatesim`` on the unchanged netlists of runs B4 and P6 then gave::

    ivf_bank   FAIL  gatesim  24 of 25 items passed, 134 s
               fail pending/*: nothing fails under the pending row ivf_bank:gatesim:*: remove the row
    ivf_probe  FAIL  gatesim  24 of 25 items passed, 207 s
               fail pending/*: nothing fails under the pending row ivf_probe:gatesim:*: remove the row

so every bench run passed on the synthesized and the final netlist, from three random starts and from all ones,
and the two pending rows were removed.

A guard register in the RTL was tried first. Synthesis drops the register, but any edit of the bank's sources,
even an ``ifndef SYNTHESIS`` around an assertion block that synthesis already ignores, gives a different cell mix
(for example 794 against 786 AND2x2, 8,122 against 8,138 cells), so it would have rebuilt the bank and every
level above it. The probe's netlist came out identical. The RTL stays as it was.
