Kept registers at the top's synthesis
=====================================

Signoff's rtl check pairs the registers of the final netlist with those of the RTL by name.
In run T13 it failed on 144 registers and 25 macro inputs, because synthesis had widened the request queue into
memory words (since mapped one entry at a time) and joined equal flops at the top.
The 19 second-stage reset copies had become one flop named ``gen_band[0].u_command_station.rst``, and the list
bits of the command tag had merged with the list fields (``cmd_tag`` 64 bits to 40, ``command_tag`` 16 to 8).
The strip copies of the second stall registers, new at this pass, would also have merged with the band copies.

What we changed:

- The RTL marks its intended duplicates ``(* keep *)`` (every top unit's reset copy, the port stages' read
  selects and both copies of copy 2).
  ``flow/synth.tcl`` moves the mark from the wire to the ``$dff`` behind it after ``proc`` and then clears it from
  the wires.
- The reset tree gives each second-stage copy a register of its own, because ``wreduce`` joins equal bits of one
  wide register whatever the mark.
- The command tag's list bits were true duplicates, so they were dropped from the RTL instead of kept.
  The station forms them from its bank number and ``cmd_list``.
- ``synth -nofsm`` keeps the AHB slave's 3-bit state encoding.
  Recoded, it gave five one-hot flops, two named ``state[3]`` and ``state[4]``.

A first try left the mark on the wires as well.
The flops then kept their merges apart, but each marked wire held the inverted output of its mapped flop as a net
that ABC could not fold into the logic, and the top came to 26,209 cells.

We compared names by reading the RTL with Yosys (``proc``, ``memory -nowiden``, flattened) and looking up each
netlist flop among the nets that carry each RTL register bit.

.. list-table:: ``make synth LEVEL=ivf_engine``, 1 thread, about 20 s
   :header-rows: 1

   * -
     - before (``609a2e9``)
     - after (``bfff0d1``)
   * - cells
     - 25,729
     - 25,733
   * - flops
     - 11,966
     - 11,980
   * - clock gates
     - 158
     - 158
   * - flops whose name is not an output net of an RTL register
     - 2 (``u_ahb_slave.state[3]``, ``state[4]``)
     - 0
   * - RTL register bits held by two flops
     - 0
     - 0
   * - RTL register bits with no flop
     - 77
     - 27
   * - bank, probe (cells, flops)
     - 9,176 and 2,947; 30,748 and 6,254
     - netlists unchanged byte for byte

The flops move by 14: 19 more reset copies, the strip copies (4) and their reset register, 8 fewer
``cmd_tag`` bank bits and 2 fewer state flops.
The 27 bits with no flop are ``u_ahb_slave.req_wdata[31:8]`` and ``[3:1]``, which nothing reads because
``CTRL`` holds only bits 0 and 7:4.
2,600 flops (2,590 before) are named after another net of their own register, such as a port of the unit or the
top's wire, and signoff takes a register by its instance or its output net.

The rtl check itself was not run, because it needs the top's layout, so the ``rtl:registers`` and
``rtl:macros`` rows stay pending until the top is rebuilt.
