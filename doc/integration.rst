Integration notes
=================

Terryn-SPP is placed once in each of the sixteen port groups, between tunnel termination on its
west edge and the traffic manager on its east edge. These notes give what the chip needs to know
beyond the port behaviour in the interface document.

Clocks and reset
----------------

``core_clk`` runs at 850 MHz in functional mode. During scan shift the chip's clock controller
drives the 100 MHz scan clock on the same pin, so the block has one clock root and no clock
multiplexer. ``rst_n`` may be asserted and released asynchronously. The block synchronizes it and
acts four ``core_clk`` edges later. ``core_clk`` must run while ``rst_n`` is low for the reset to
take effect. ``test_mode`` and ``scan_en`` are static low in functional operation.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Outside
   * - ``in_*``
     - 1.176 ns less 470 ps of input delay
     - driven by tunnel termination, a neighbour, through a BUFx2 equivalent
   * - ``out_*``
     - 1.176 ns less 590 ps of output delay
     - the traffic manager, farther away, 4 fF of pin load
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - asynchronous or static
     - north edge

Every port has a register next to its pin, and the port registers are clocked at the mean clock
arrival of the block, so the budgets above hold against the block's own clock pin.

Bring-up
--------

After reset the enable bit is clear, and every data packet leaves as an exception to port 255.
The CPU loads the path, hop and template tables with write commands, then sets the enable bit.
Replies come back on port 255 in the request's slot. Tables keep their contents through a reset,
so after a reset only the enable bit must be written again.

Power
-----

The block draws standard-cell power from the M1 and M2 rails and its SRAMs from M5 straps over
their M4 pins. Power enters from bumps on M9 at a 50 um pitch per rail. The static drop limit of
3% per rail belongs to this block alone. The chip's own grid above the bumps must be budgeted
separately, because the drops add.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty views at the slow and fast corners, the
netlist, SPEF and the SDC of each mode into ``build/handoff``.
