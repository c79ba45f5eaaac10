Four-state reset check
======================

``scripts/fourstate.py LEVEL`` (Icarus 13, every reset at its minimum length, control outputs read for 300 cycles
after reset) on commit ``1499b1f`` failed at two levels.

::

    ivf_bank    5 passed, 1 failed   FAIL  out_last: x at 5454 ps
    ivf_engine 11 passed, 4 failed   FAIL  tbl0_last: x at 22500 ps (and tbl1 to tbl3)

Both last flags came from data registers without reset, which load unknown values during reset.
The design never read them without their valid flags, but a control output must be known after reset, so both are
now qualified by their valid flag (``out_last = beat_last & beat_valid`` in the bank, and the same in the port
stage).
On commit ``c2c73d2`` the check passes at every level (top 15, bank 6, probe 7 items).
The probe's concurrent assertions do not parse in Icarus and are left out of this run; its immediate assertions
stay in.
