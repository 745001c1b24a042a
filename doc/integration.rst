Terryn-SPP integration
======================

Terryn-SPP is placed once in each port group, with tunnel termination against its west edge and
the traffic manager against its east edge. It is a flat hard block of 179.604 x 267.3 um on
ASAP7, clocked by ``core_clk`` at 850 MHz, with eight SRAM macros inside. This document gives what
the chip needs beyond the port behaviour of *Terryn-SPP interface*.

The block is signed off: run r13 (flow at 8606e85), a ``make signoff`` from an empty build folder,
ended in ``SIGNOFF PASS`` with 27 checks passed and none failed. Its figures come from runs r06
(commit 75a149d), r07 (flow at 0893f0d and c263bce), r08 (flow at 5e67c49) and r13, all on the
RTL of c419d0e with the same outline, pins, grid and placement; each figure names its run. Run
r13 rebuilt every stage and repeated the ECO database of r12 (flow at 72a3d7d) byte for byte;
its finish stage then routed one ``scan_en`` tree net again to clear the one router-rule marker
that r10 to r12 had left. The clock figures below come from ``scripts/integration_figures.sh``
on r13's final database and SPEF, one corner per session, and equal r12's and r11's; figures
whose source reads *clock_report on the r06 database* or *r07 database* were measured the same
way on that run's final database. Run r21 (flow at e0aea6b) rebuilt the same routed database
from an empty build folder with r13's sign-off figures and wrote the hand-off views that this
document describes, the shift-mode models among them; its models give ``core_clk`` the
capacitance of r13's (18.9 fF slow, 19.4 fF fast) in both modes. Run r22 (at 1883967) ran the
sign-off again on r21's database, with the same verdict and figures, and gives the port figures
of the shift mode below.

Outline and pins
----------------

The abstract LEF describes a ``CLASS BLOCK`` macro of 179.604 x 267.3 um. Its obstructions cover
M1 to M9 over the whole outline from y = 2.059 um upwards, and the chip routes nothing across
the block. Coordinates below are taken from the LEF origin at the lower left corner. Signal pins
are stubs 0.24 um deep and 0.024 um wide on three edges. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 54 20

   * - Edge
     - Layer
     - Pitch
     - Order
     - Span (um)
   * - west
     - M4
     - 0.144 um
     - from the bottom: ``in_end``, ``in_start``, ``in_valid``, ``in_empty[0]`` to ``[5]``
       alternating with ``in_src_port[0]`` to ``[5]``, ``in_src_port[6]`` and ``[7]``, then
       ``in_data[0]`` to ``in_data[511]``
     - y 186.828 to 262.860
   * - east
     - M4
     - 0.144 um
     - each ``out_*`` pin at the height of its ``in_*`` twin (``out_data[N]`` faces
       ``in_data[N]``), then ``out_exception`` and ``out_eg_port[0]`` to ``[7]``
     - y 186.828 to 264.156
   * - north
     - M5
     - 0.576 um
     - from the west: ``scan_in[0]`` to ``[15]``, ``scan_en``, ``test_mode``, ``rst_n``,
       ``core_clk``, ``scan_out[0]`` to ``[15]``
     - x 78.876 to 99.036
   * - ``VDD``, ``VSS``
     - M9
     - see Power
     - twelve vertical straps of 1.8 um for each rail
     - y 2.151 to 265.149

``core_clk`` lies at x = 89.820 um, 0.018 um east of the middle of the north edge. Source: abstract
LEF of r06.

Port timing
-----------

Every input is modelled as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF.
Each data port reaches a register next to its pin through a port buffer. The delays outside the
block are counted from the block's mean clock arrival and not from the ``core_clk`` pin. The
constraints take as their reference the clock pin of the register that lies nearest the mean
arrival of all registers at every corner. A chip register clocked at that mean therefore sees
exactly the budgets below. The clock uncertainty is 35 ps for setup and 8 ps for hold on both
sides of a port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside the block, max / min (ps)
     - Left to the block (ps)
   * - ``in_*``
     - func and shift
     - 470 / 0
     - 706
   * - ``out_*``
     - func and shift
     - 590 / 0
     - 586
   * - ``scan_in``, ``scan_out``
     - func
     - 470 / 0 and 590 / 0
     - 706 and 586
   * - ``scan_in``, ``scan_out``
     - shift, 10 ns
     - 3000 / 0
     - 7000
   * - ``scan_en``, ``test_mode``
     - func and shift
     - held low in func and high in shift
     -
   * - ``rst_n``
     - func and shift
     - asynchronous, no hold check
     - 800 from the pin

A minimum of 0 ps means that data may change at the mean clock arrival itself. A port register
must lie within 5% of the period of the mean arrival. The table gives sign-off's figures of run
r22, which equal those of r13 and r21.

.. list-table::
   :header-rows: 1

   * - Mode
     - Port registers
     - Furthest from the mean at SS, TT and FF (ps)
     - Limit (ps)
   * - func
     - 1,081
     - 31.0, 20.7, 16.8
     - 58.8
   * - shift
     - 1,095, the 16 flops that launch ``scan_out`` among them
     - 33.3, 24.3, 19.4
     - 500

Each ``scan_out`` is timed in the shift mode at every corner, 15 of them from a flop behind a
clock gate. Their worst setup slack is 6,706 ps at SS and their worst hold slack 67.7 ps at FF.

Clock
-----

``core_clk`` is the block's only clock root. In shift mode the chip's clock controller drives the
100 MHz scan clock on the same pin, and the block has no clock multiplexer. The table gives the
insertion delay from the pin to the clock pins of the 14,313 registers, with the SRAM clock pins
apart. Source: clock_report on the r13 database (``scripts/integration_figures.sh``), equal to
r11's and r12's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean, early / late (ps)
     - Earliest register (ps)
     - Latest register (ps)
     - SRAM clock pins (ps)
     - Ideal edge, earliest / latest (ps)
   * - SS, 0.63 V, 100 C
     - 383.9 / 439.9
     - 330.2
     - 486.0
     - 321.1 to 392.3
     - 270.1 / 388.4
   * - TT, 0.70 V, 25 C
     - 277.7 / 317.7
     - 236.4
     - 357.4
     - 230.4 to 279.9
     - 206.2 / 299.5
   * - FF, 0.77 V, 0 C
     - 219.2 / 250.4
     - 184.9
     - 286.7
     - 179.2 to 218.5
     - 169.8 / 248.4

All but the last column are taken under sign-off's conditions. The pin is driven by the constraints'
``BUFx2_ASAP7_75t_R``, every cell and wire carries the 5% early and late derate, and the wires are
the extracted SPEF of r13. The earliest register comes from the early analysis and the latest from
the late one. The midpoint of the two means (411.9 ps at SS, 297.7 ps at TT and 234.8 ps at FF)
is the arrival from which the port budgets count, and the chip's tree should be balanced to it.

The last column drops the driver and the derate, which is how the Liberty models of the hand-off
views carry the tree. In r13 their clock tree paths (rising edge) run from 265.4 to 388.4 ps at
the slow corner and from 163.9 to 248.4 ps at the fast one, where the earliest pin is an SRAM clock
pin. A chip flow that adds its own driver at the pin should start from this column. The
``core_clk`` pin presents 18.9 fF in the slow model of r13 and 19.4 fF in the fast one.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time. It passes a two-flop
synchronizer and two register levels, and the block is in reset at edge ``e`` of ``core_clk``
when ``rst_n`` was low at edge ``e - 4``. The reset is synchronous inside the block, and
``core_clk`` must run while ``rst_n`` is low. Inside the block the path from the pin is bounded
at 800 ps and has no hold check. The behaviour at the pins follows *Terryn-SPP interface*,
section Reset.

.. list-table::
   :header-rows: 1

   * - Pins
     - In reset
   * - ``in_*``
     - ignored. After release, the first beat that can be taken is sampled four edges after the
       first edge with ``rst_n`` high (two with ``test_mode`` high)
   * - ``out_valid`` and the other ``out_*`` control outputs
     - low, except for one closing beat when a packet was open at the first edge in reset
   * - ``out_data``
     - unspecified while ``out_valid`` is low
   * - ``scan_out``
     - low while ``scan_en`` is low, with or without reset

Because no output is defined at power-on until the second edge in reset, ``rst_n`` must be low
for at least two edges of a running ``core_clk`` after power-up. Reset clears the enable bit and
keeps the tables, and data packets leave as exceptions to port 255 until the CPU sets the bit
again.

With ``test_mode`` high the synchronizer is bypassed, and the block is in reset at edge ``e`` when
``rst_n`` was low at edge ``e - 2``. ``rst_n`` then feeds a register directly and is timed only
against the 800 ps bound, so the tester should change it away from the rising edge of the scan
clock. ``test_mode`` must be steady from four edges before a change of ``rst_n`` to four edges
after it.

Scan
----

Full scan covers all 14,313 flops in 16 chains. ``scan_in[N]`` starts chain ``N`` and
``scan_out[N]`` ends it. The ASAP7 scan flop has only an inverted output, so a chain of odd length
returns its pattern inverted. Source: r06, with the chains traced again on its final database.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Pattern at ``scan_out``
   * - 0 to 8
     - 895
     - inverted
   * - 9 to 15
     - 894
     - as shifted in

Shift runs at 100 MHz on the ``core_clk`` pin with ``scan_en`` and ``test_mode`` both high.
``scan_en`` high selects the scan input of every flop, enables every clock gate through its test
enable, holds the chip and write enables of all eight SRAMs low so that no table is read or
written, and opens the gate in front of each ``scan_out``. ``test_mode`` high bypasses the reset
synchronizer and gives the tester direct control of the internal reset. Both must be held low in
functional operation.

``scan_en`` reaches every scan flop through a buffer tree. Sign-off holds it constant in both
modes, and inside the flow only the shift check times its paths, at the 100 MHz scan clock. It
must therefore switch at scan speed. The shift views give chip integration its setup and hold
and its arc to each ``scan_out`` (section Hand-off views).

In shift mode r22 met setup at every corner, with +279.3 ps at SS as the worst, on the 800 ps
bound of ``rst_n``. Hold in shift was met at every corner in r13 and r22, as in func (see Open
items). The shift simulation of the final netlist passed on all 16 chains.

Power
-----

The grid has rails on M1 and M2 and, for each rail, straps on M5 and M6 every 5.4 um, on M7
every 10.8 um, bundles of three 1.8 um straps on M8 every 25 um and bundles of four on M9 under
the bump columns, 13.8 um wide. The M9 straps are the block's supply pins. The SRAMs take their
supply from M5 straps over their M4 pins. *Physical flow*, section Power grid, gives the widths.

Sign-off models flip-chip bumps with 16 um pads, each rail's on a 50 um grid and the two rails
offset by 25 um in x and in y. Each pad feeds its M9 bundle at twelve points, three 7 um apart on
each strap. The drop figures hold only for bumps at these positions, and the block must be placed
where the chip's bump grid lands on them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
     - Bumps
   * - ``VDD``
     - 51.402, 101.402, 151.402
     - 14.66 to 214.66, every 50
     - 15
   * - ``VSS``
     - 26.402, 76.402, 126.402
     - 39.66 to 239.66, every 50
     - 15

The static drop of r06 was computed at TT (0.70 V) over the workload, with 56.4 mW in the block,
21.7 mW of it in the SRAMs, and with every bump point held at the ideal supply. The limit is 3%
of 0.70 V, 21.0 mV per rail. What the package, the bumps and the chip's grid drop above the block
must stay within the remainder.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst place (um)
     - Left for the chip
   * - ``VDD``
     - 1.15% (8.06 mV)
     - path bank 0 SRAM, at (10.52, 23.33)
     - 1.85% (12.9 mV)
   * - ``VSS``
     - 0.76% (5.30 mV)
     - a hold buffer, at (166.62, 215.46)
     - 2.24% (15.7 mV)

No dynamic drop was analysed.

SRAM estimates
--------------

The fakeram macros have a typical timing and power view only (0.70 V, 25 C). The flow and sign-off
use it at every corner with a 10% derate on its cells, and every figure that rests on it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - Rests on
   * - power in the SRAMs over the workload
     - 21.7 mW of 56.4 mW
     - the fakeram Liberty, plus an assumed 1.5 mW for each 256-word macro and 2.5 mW for each
       2048x39 macro
   * - static drop on ``VDD``
     - 1.15%, worst at path bank 0
     - the SRAM power above
   * - setup and hold of every path into or out of an SRAM
     - met at every corner
     - the typical view with the 10% derate
   * - SRAM arcs of the hand-off Liberty models
     - slow and fast models
     - the typical view

Hand-off views
--------------

``make views`` writes the hand-off views of the final database to ``build/views``. Each timing
view covers one mode:

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Contents
   * - ``terryn_spp_slow.lib``, ``terryn_spp_fast.lib``
     - func
     - Liberty timing model at SS and at FF (libraries ``terryn_spp_slow`` and
       ``terryn_spp_fast``): ``core_clk`` at 1176 ps, ``scan_en`` and ``test_mode`` held at 0,
       so ``scan_en``, ``test_mode`` and every ``scan_out`` carry no arc
   * - ``terryn_spp_shift_slow.lib``, ``terryn_spp_shift_fast.lib``
     - shift
     - Liberty timing model at SS and at FF (libraries ``terryn_spp_shift_slow`` and
       ``terryn_spp_shift_fast``): ``scan_clk`` at 10 ns on ``core_clk``, ``test_mode`` held
       at 1 and ``scan_en`` free; setup and hold arcs on ``scan_in``, ``scan_en`` and the
       datapath inputs, clock-to-output on ``scan_out`` and the datapath outputs, and a
       combinational arc from ``scan_en`` to each ``scan_out``
   * - ``terryn_spp_func.sdc``
     - func
     - the func constraints, resolved by ``write_sdc``
   * - ``terryn_spp_shift.sdc``
     - shift
     - the shift constraints, resolved by ``write_sdc``, with ``scan_en`` free and budgeted
       0 to 3000 ps from the mean clock arrival like ``scan_in``
   * - ``terryn_spp.lef``, ``terryn_spp.v``, ``terryn_spp.spef``, ``terryn_spp.gds``
     - both
     - abstract LEF, netlist, SPEF and GDS

Each model is written in an OpenROAD session of its own, one corner and one mode a session,
since with both corners loaded the fast model took the slow corner's clock-to-output. Both SDC
files are written by ``write_sdc`` after the project's constraints are read on the final
database, so their port budgets are numbers and neither sources a file of the sign-off
installation; they read against the handed-over netlist alone. There is no typical model.

The shift views differ from sign-off's shift mode in one point. Sign-off holds ``scan_en`` at 1
by case analysis, and then gives it no arc. It still times every register behind a clock gate,
and every ``scan_out`` against its budget at each corner (section Back end of *Physical flow*).
A model written with the kit's Liberty and ``scan_en`` held would not: in OpenSTA such a clock
gate passes no clock edge, and the last flops of chains that end behind a gate would give their
``scan_out`` no arc. The shift views therefore leave ``scan_en`` free, as the flow's own shift
check does: its paths to the scan flops, the clock gates, the SRAM enables and the ``scan_out``
gates are timed at the scan clock, and the chip's scan-enable network must meet the setup and
hold of ``scan_en`` in the shift models.

The Liberty models leave out the driving cell of the constraints, and the chip's own drivers take
its place. The GDS holds the SRAMs as abstracts without layout. ASAP7 has one set of extraction
rules, so the one SPEF serves both corners.

The models carry no derate and no clock uncertainty, so the chip applies its own. Their
clock-to-output is up to 1.9 ps early (r07 and r08) at 4 fF on the longest output wires, because the model
shifts only the driver's delay with the outside load. ``rst_n`` is modelled as a setup check
against ``core_clk``, and its 800 ps bound free of clock latency is not carried. VDD and VSS
appear in the models as plain pins without timing.

``make views-check`` reads the views as integration will (``scripts/check_views.py``). The LEF
pins must equal the database's ports in name, direction, layer, edge and shape, and each of the
four models' pins must equal the netlist's ports with their directions and bus widths. Both SDC
files may hold SDC commands only. Each model is then compared with flat timing of the views'
netlist, SPEF and SDC of its own mode at the same corner, four runs side by side: each port's
setup and hold figure must agree within 0.01 ps, which differs only by rounding, and each
clock-to-output and combinational figure within 2 ps, which is the 1.6 ps measured on r06's
views with a quarter added. r07's and r08's views read 1.86 ps at most, on ``out_data[318]`` at
the slow corner (1.65 ps at the fast corner in r08), and passed. A port with an arc in flat
timing and none in the model fails, and so does a port with an arc in neither, unless the mode
holds it constant (``scan_en``, ``test_mode`` and every ``scan_out`` in func, ``test_mode`` in
shift). ``make views-check-faults`` shows the check failing on nine bad views, among them a LEF
pin moved to another edge, a dropped Liberty pin, a setup figure shifted by 2 ps, the func models
handed over as the shift models and the shift SDC as committed, which sources the sign-off
installation's ``sdc.tcl``.

The views of r21 passed this check, and the check failed on each of the nine bad views.

Release 1.3 will replace every one of these views, written by ``make ttl-views`` from the final
database of its ECO to ``build/ttl/views``. The patch adds cells and wires inside the block only:
the outline, the pins and their order are those of release 1.2, which its ``[frozen]``
sign-off is to keep, and the power grid is not touched. Release 1.3 has not yet been built to its views (runs r15 and
r16), so no figure of this document belongs to it.

Open items
----------

Sign-off of r13 ended in ``SIGNOFF PASS``: every check passed, and nothing stands on the pending
list. Setup and hold pass at every corner (+4.34 ps at SS, +4.45 ps at FF). The input ports met
hold in r07 to r13, which the misses of r06 at ``in_empty[4]`` and ``scan_in[14]`` (-9.08 and
-1.08 ps at FF) had not. Releases 1.0 and 1.1, from the databases of r11 and r12, carried one M2
corner-spacing marker on ``net22083``, a ``scan_en`` tree net inside the block, and were not
signed off; r13's database has none.

The following were not checked in r06 to r13:

- DRC ran on 98 of the 486 windows of the die, and the SRAMs entered DRC and LVS as their LEF
  pins.
- The kit has no LVS deck and no antenna rules. LVS traced the metal and vias to the cells' pins
  and extracted no device.
- The switching activity for power came from a simulation without cell delays, which leaves out
  glitch power.
- One set of RC rules serves every corner.
- No mode times capture with ``test_mode`` high and ``scan_en`` low.

Platform set-up for other blocks
--------------------------------

``scripts/setup_platform.py`` copies the installed ASAP7 platform without the SLVT flavour. It
needs only Python 3 and names no block, so another block can carry the script in its own tree.
The kit is read from ``platforms/asap7`` below ``--flow-home`` (default ``$FLOW_HOME``, else
``/opt/orfs/flow``) or from ``--kit``, and the copy is written to ``--out`` (default
``$PLATFORM_COPY``, else ``build/platform/asap7``). ORFS is then pointed at the copy through
``PLATFORM_DIR``.

.. code-block:: bash

   export FLOW_HOME=/opt/orfs/flow
   python3 scripts/setup_platform.py --out build/platform/asap7
   python3 scripts/setup_platform.py --check build/platform/asap7
   make -f $FLOW_HOME/Makefile PLATFORM_DIR=$PWD/build/platform/asap7 DESIGN_CONFIG=config.mk

The block must not list ``SLVT`` in ``ASAP7_USE_VT``, because the copy holds no SLVT library.
The following files are written beside the copy, never inside it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``asap7.stamp``
     - hash of the kit, the script and the ``--vt`` and ``--tag`` options
   * - ``asap7.removed.txt``
     - the folders, Liberty files, views, cells, layers, settings and comment lines left out
   * - ``asap7.left.txt``
     - every SLVT reference of a refused copy, written only when a copy is refused

The copy is rebuilt only when the stamp changes, so make targets of the block can depend on the
stamp file. The installed kit is only read. Every file that does not name the flavour is copied
unchanged, with its modification time. This covers the RVT and LVT libraries and views, the
fakeram views, ``config.mk``, the KLayout technology, the RC rules and the grid and tap scripts.
In the files that are edited, only the lines and blocks listed in ``asap7.removed.txt`` differ
from the kit. The DRC deck keeps its lower-case variable for the implant layer 97/0.

A missing kit folder or ``config.mk``, a copy that overlaps the kit, or any SLVT reference left
in the copy stops the script with one line on standard error and exit status 1, and the
installed copy is kept as it was. ``tests/setup_platform/run.sh`` shows each of these failures on
a bad kit built in a temporary folder, and passes on the installed kit in about a minute.
