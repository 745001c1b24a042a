Physical flow
=============

Terryn-SPP is built flat on ASAP7 from RTL to a placed database. Synthesis is the stock
OpenROAD-flow-scripts (ORFS) step with a project configuration, and every later stage is a Tcl
script of the project, run in a fresh ``openroad`` session of four threads that reads the previous
stage's database. Every product is written under ``build/``.

Stages
------

Each target is rebuilt when the content of its inputs changes, and not on their dates. A stage
keeps a SHA-256 list of its inputs under ``build/flow/stamps`` and runs again only when that list
changes. Deleting a stamp forces its stage and every stage after it.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
     - Stops on
   * - ``platform``
     - ``$FLOW_HOME/platforms/asap7``
     - ``build/platform/asap7``
     - any file or line left that names SLVT
   * - ``synth``
     - RTL from ``design.json``, ``flow/synth.mk``, the func SDC
     - ``build/synth/terryn_spp.v``, ``synth_stat.txt``
     - a Yosys error
   * - ``floorplan``
     - synthesized netlist, func SDC
     - ``build/flow/floorplan.odb``, ``reports/floorplan.json``
     - an SDC query that matches nothing, ``check_setup`` findings, an illegal macro, an
       unplaced pin
   * - ``pdn``
     - ``floorplan.odb``
     - ``build/flow/pdn.odb``
     - a supply pin off its net, ``check_power_grid`` on VDD or VSS
   * - ``global_place``
     - ``pdn.odb``, func SDC
     - ``build/flow/global_place.odb``
     - a flop left without its scan twin, ``check_setup`` findings, a supply pin off its net
   * - ``place``
     - ``global_place.odb``, func SDC
     - ``build/flow/place.odb``, timing reports, ``reports/place.png``
     - ``check_placement``, ``check_power_grid``, ``check_setup`` findings
   * - ``flow-ci``
     - as ``synth`` to ``global_place``
     - as those stages
     - as those stages (the CI path)
   * - ``flow-check``
     - ``place.odb``, synthesized netlist
     -
     - a miss of the floorplan targets, an SLVT cell
   * - ``flow-faults``
     - ``place.odb``
     - ``build/faults/``
     - a check that does not fail on its bad input

Technology
----------

``scripts/setup_platform.py`` copies the kit's platform to ``build/platform/asap7`` without the
SLVT flavour, and the flow and sign-off read only that copy (``PLATFORM_DIR`` for ORFS). The copy
drops the SLVT Liberty, LEF, GDS and Yosys map files, the SLVT macros of the multi-bit flop LEFs,
the SLVT implant layers of the technology LEF, the SLVT entry of the KLayout layer properties and
the comments that name the flavour. RVT and LVT stay complete, as do the fakeram views, the
KLayout technology, the RC rules and the grid and tap scripts. The copy is rebuilt when the hash
of the kit, the script and its options differs from ``build/platform/asap7.stamp``. Before the copy
is installed, every file name, every text line (compressed Liberty included) and every GDS
structure name is searched for ``SLVT``, ``_SL_`` and ``_SL`` at the end of a word, and any
finding stops the build. ``setup_platform.py --check DIR`` runs that search alone. The DRC deck
keeps its lower-case variable for the implant layer 97/0, which is a layer and not a view of the
flavour.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - The default corner of the platform is the fast one.
   * - ``ASAP7_USE_VT``
     - ``LVT RVT``
     - The first flavour gives the flops, clock buffers, ties, taps and fill. LVT has the
       shortest clock-to-output and tree insertion delay without SLVT, and the derated share of
       the tree shrinks with it. RVT stays available to the mapper and the resizer.
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4_ASAP7_75t_*``
     - Yosys maps every flop to ``DFFHQx4``, which has no scan twin. The platform overwrites the
       variable, so the list is given on make's command line.
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - The generic ABC pass is left out, and only the Liberty-aware mapping runs.
   * - ``ADDER_MAP_FILE``
     - empty
     - The stock full-adder map (FAx1, HAxp5) is slow at this size.
   * - ``SYNTH_HIERARCHICAL``
     - 0
     - The block is flat. Registers keep their RTL names through ``renames -wire``.
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - The RTL is SystemVerilog, and the ICG cells it instantiates are read from Liberty.

Constraints
-----------

Times are in ps and loads in fF. Both SDC files start with ``set_units`` so that a session that
reads the ns-based fakeram Liberty first is caught. The flow reads the standard cells first.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
     - Ports
   * - ``func`` (``constraints/terryn_spp_func.sdc``)
     - ``core_clk``, 1176 ps on ``core_clk``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``in_*``, ``scan_in``: 0 to 470 ps. ``out_*``, ``scan_out``: 0 to 590 ps.
       ``test_mode``, ``scan_en``: no delay.
   * - ``shift`` (``constraints/terryn_spp_shift.sdc``)
     - ``scan_clk``, 10000 ps on ``core_clk``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``scan_in``, ``scan_out``: 0 to 3000 ps. ``in_*``, ``out_*`` keep 470 and 590 ps.

In both modes the uncertainty is 35 ps for setup and 8 ps for hold, every input (the clock too) is
driven by ``BUFx2_ASAP7_75t_R``, every output carries 4 fF, cells and nets are derated by 5% early
and late, and the fakeram cells by 10% (they have a typical view only). Port delays count from the
mean clock arrival (``at_mean_arrival`` of the sign-off's ``sdc.tcl``). ``rst_n`` is asynchronous: it
carries a ``set_max_delay 800 -ignore_clock_latency`` bound and a hold false path. ``test_mode``
and ``scan_en`` are tied low by the chip in functional operation, and the func mode holds both at
0 by case analysis and gives them no delay. The shift mode holds both at 1 and times the chains
from ``scan_in`` to ``scan_out``, the flops behind clock gates included (see Back end). Neither
mode times a path that starts at ``scan_en``. The flow's own shift session leaves ``scan_en``
free with a delay of 0 ps from the mean clock edge, so that its tree is timed and repaired
there, and the shift hand-off views budget it like ``scan_in``.

The flow wraps the SDC queries (``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``,
``get_clocks``, ``get_lib_cells``) while it reads a file, and a query that finds nothing stops
the stage.

Floorplan
---------

The outline is fixed. It was sized at the RTL freeze from the synthesized netlist::

    core area = (cell area + macro area + tap area) / 0.48
    core width = sqrt(core area / 1.5),  core height = 1.5 x core width

with the width rounded to the site (0.054 um) and the height to the row (0.27 um). That netlist
had 9,442 um2 of cells and 12,392 um2 of macros (run r06), which gave a core of 175.284 x
262.98 um in a die of 179.604 x 267.30 um (48,008 um2) at 47.78% utilization. ``flow/settings.tcl``
now gives the core as these two figures, and a later change that adds cells raises the utilization
inside the same outline. The floorplan report and ``scripts/check_floorplan.py`` judge the
utilization against the 48% of the freeze. The core lies 2.16 um inside the die on every side, a
multiple of the row height and of the M4 pitch (0.048 um), so that macros flush with the core edge
keep their pins on M4 tracks.

The datapath runs west to east across the north part of the core, and the memories sit south of it
in lookup order. Macros are found by their master and placed FIRM, never turned. Their signal pins
are on the left edge of the master, so R0 faces them west and MY east.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Orientation
     - Place
   * - ``u_lookup.u_path_bankN.u_ram``, N = 0 to 3
     - ``fakeram_256x64``
     - MY
     - a column flush with the west and south core edges, bank 0 at the south, 43.2 um apart
   * - ``u_lookup.u_hop_bank0.u_ram``
     - ``fakeram7_2048x39``
     - MY
     - flush with the south edge, west of the middle
   * - ``u_lookup.u_hop_bank1.u_ram``
     - ``fakeram7_2048x39``
     - R0
     - flush with the south edge, east of the middle, 30 um from hop bank 0
   * - ``u_lookup.u_tmpl_bankN.u_ram``, N = 0 and 1
     - ``fakeram_256x128``
     - R0
     - a column flush with the east and south core edges, 86.4 um apart

Stacked macros start on multiples of 2.16 um, which keeps them on the row grid and their M4 pins on
track. Every macro has a halo of 2.16 um in x and 1.08 um in y (``macro_halo_x``, ``macro_halo_y``),
which keeps standard cells and their rails off the pin edge. The same widths cut the rows. The
channels in front of the pin edges are 25 um wide or more after the halos, so no row beside a macro
is shorter than 14 um, where it would get no tap. The fakeram inputs need about 50 ps of hold at
every corner, about five buffers each:

.. list-table::
   :header-rows: 1

   * - Master
     - Inputs
     - Five BUFx2 per input
     - Pin edge
   * - ``fakeram_256x64``
     - 74
     - 27 um2
     - 42 um
   * - ``fakeram7_2048x39``
     - 52
     - 19 um2
     - 166.6 um
   * - ``fakeram_256x128``
     - 138
     - 50 um2
     - 84 um

At half density, the worst of these (the template bank) fills a strip 1.2 um deep in front of its
pins, a small part of a 25 um channel.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``in_*``
     - west
     - M4
     - from the foot of the pin band upwards: control bits, then ``in_data[0]`` to ``[511]``,
       0.144 um apart
   * - ``out_*``
     - east
     - M4
     - control bits, ``out_data``, ``out_eg_port``, ``out_exception``, at the heights of the
       ingress pins, so ``out_data[N]`` faces ``in_data[N]``. The band ends 1 um below the core top.
   * - ``core_clk``
     - north
     - M5
     - middle of the edge
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - north
     - M5
     - west of ``core_clk``, 0.576 um apart
   * - ``scan_out``
     - north
     - M5
     - east of ``core_clk``, 0.576 um apart

Signals route on M2 to M7 (clocks on M4 to M7), and M8 and M9 carry power only. The layers are set
for the router and stored in the database. Taps and end caps are the platform's
``TAPCELL_ASAP7_75t_L`` at a 25 um distance. Tie cells get one instance per load.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - straps, vertical; over the macros too, joined to their M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - straps, horizontal
   * - M7
     - 0.544 um
     - 10.8 um
     - sparse straps, vertical
   * - M8
     - 3 x 1.8 um
     - 25 um
     - bump straps, horizontal
   * - M9
     - 4 x 1.8 um
     - 50 um
     - bump straps, vertical, under the bump columns; the block's supply pins

The pitch is that of one rail; the other rail lies half a pitch over. The deck allows no M8 or
M9 wider than 2 um, so each strap of the table is a bundle of 1.8 um straps 4 um apart. Each M9
bundle is 13.8 um wide and lies under one column of bumps, whose 16 um pads cover it. M8 bundles
run at half the bump pitch, so that no M7 strap carries current more than 12.5 um. Both rails
have three M9 bundles and ten M8 bundles, centred in the core. 1.8 um stays below the 1.805 um at
which the technology LEF asks for two cuts from above.

The V6 arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because pdngen's default places
the cuts 34 nm apart against the deck's 45 nm. The V8 arrays between M8 and M9 use 0.114 um, which
the stream's wire checks need. M8 and M9 have no resistance in the platform, so the flow sets the
extraction rules' 8.4 and 8.9 mohm/um before ``check_power_grid``.

Placement
---------

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of like drive and flavour under its own
instance name. odb's ``swapMaster`` refuses a master with more pins (ODB-0045), so each flop is
rebuilt and its connections copied. Scan enable goes to ``scan_en`` and scan input to a tie-low
cell until the chains are stitched. The RTL's clock gates already take ``scan_en`` on their test
enable. Ports then get a buffer each. ``buffer_ports`` leaves ``scan_en`` and ``test_mode`` out,
so the stage adds their buffers with ``insert_buffer``. Global placement runs timing- and
routability-driven at a target density of 0.62 with one site of padding. ``repair_design``
follows, but it passes over nets of thousands of pins, and the ``scan_en`` net reaches about
14,000 scan enables. Every net that is not a clock and has 1,000 pins or more
(``large_net_pins``) is therefore repaired on its own with ``rsz::repair_net_cmd``, which split
the ``scan_en`` net with 331 buffers. ``detailed_placement`` and ``optimize_mirroring`` close the
stage.

Timing is reported at SS (the LVT and RVT ``SS`` Liberty and the fakeram views) with the func SDC,
ideal clocks and placement parasitics. The clock wires are estimated on M5, since the platform's
clock RC mixes layers. Reports are in ``build/flow/reports``: ``place.wns.rpt``,
``place.tns.rpt``, ``place.worst_paths.rpt`` (the worst paths in full),
``place.worst_endpoints.rpt``, ``place.electrical.rpt``, ``place.area.rpt``, ``place.cells.rpt``
and ``place.png``.

Checks
------

``scripts/check_floorplan.py --odb build/flow/place.odb`` holds the database, the floorplan
stage's figures and ``flow/settings.tcl`` to these targets, and exits with 1 on any miss or on a
missing file, section or figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - floorplan utilization
     - 48% within 1 point (cells, taps and macros over the core)
   * - aspect ratio
     - 1.5 within 0.01, height over width
   * - macros
     - 4, 2 and 2 of the three masters, FIXED, R0 or MY, pins facing the core, inside the core,
       no overlap, a halo on every side
   * - rows
     - none shorter than 14 um, taps present
   * - pins
     - sides as in the pin table, ``core_clk`` within 1 um of the middle, ``in_data[N]`` and
       ``out_data[N]`` at one height, no pin above M7
   * - routing layers
     - M2 to M7 in the settings and the database, no signal wire above M7
   * - scan chains
     - 16 chains from ``scan_in`` to ``scan_out`` through every scan flop once

While no ``scan_in`` reaches a scan input, the chain item prints a note and is skipped. A DEF
(``--def``) holds no routing-layer setting, so for a DEF only the settings and the pins are held
to the layers, which the check also prints.

``scripts/count_slvt.py`` counts ``*_ASAP7_75t_SL`` instances in each netlist, DEF or database
given, and exits with 1 on any, or on a file that it cannot read.

``tests/faults/run_faults.py`` shows each check failing on a bad input:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - SLVT cell in a netlist
     - ``tests/faults/slvt_cell.v``
     - ``count_slvt.py`` exits 1
   * - netlist that cannot be read
     - a missing file
     - ``count_slvt.py`` exits 1
   * - SLVT cell in a platform copy
     - a one-file platform written by the script
     - ``setup_platform.py --check`` exits 1
   * - hop bank turned R90, ingress pin moved north, floorplan figures missing
     - the placed DEF, edited
     - ``check_floorplan.py`` exits 1 (the unedited DEF passes)
   * - constraint that matches nothing
     - ``tests/faults/unmatched_port.sdc``
     - the floorplan stage stops
   * - unconstrained endpoint
     - ``tests/faults/unconstrained_output.sdc``
     - the floorplan stage stops
   * - macro turned R90
     - ``tests/faults/rotated_macro``
     - the floorplan stage stops
   * - macro off its ground net
     - ``tests/faults/floating_supply``
     - the power-grid stage stops

The flow cases run the stages in ``build/faults/NAME`` with ``FUNC_SDC`` or ``FLOW_HOOKS`` set. A
hook folder holds ``post_macros.tcl`` (floorplan, after the macros are placed) or
``post_pdn.tcl`` (after the grid is built).

Back end
--------

The back-end stages run on 8 threads, the route, ECO and finish stages on 12, and all read both the slow and the fast corner
(``flow/backend.tcl``). The shift mode is checked in a session of its own after each stage
(``flow/shift.tcl``), and after the clock tree it repairs the chains' hold.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``scan``
     - 16 chains stitched by location, the scan inputs' tie cells removed, ``scan_in`` through a
       buffer to each chain's first flop, and its last flop through an AND with ``scan_en`` to
       ``scan_out``, which then stays low outside shift
   * - ``cts``
     - tree built by ``clock_tree_synthesis``, then balanced (see below); the SRAM clock gates
       taken off before the tree and hung on the tree net that brings the macro's clock pin
       closest to 40 ps ahead of the flops' mean at the fast corner, the gate's own delay
       included; the scan chains reordered on the tree and their hops over 60 um buffered (see
       below); the func constraints read
       again with ``clock_tree_built`` set, setup (10 ps margin) and hold (5 ps margin, 8 ps
       more at the input ports) repair at both corners, slew repair with a 15% margin
   * - ``route``
     - global routing on M2 to M7, repair of slew (40% margin, 15% for capacitance), setup (10 ps margin), hold
       (12 ps margin, 8 ps more at the input ports) and slew again, since hold buffers load the
       nets that they sit on, on global-route parasitics with incremental rerouting, antenna
       repair and ``check_antennas`` on the global route, detailed routing; the antenna guard
       (``flow/antenna_guard.tcl``) stops the stage unless the check reports 0 net and 0 pin
       violations
   * - ``eco``
     - rounds of setup, hold and slew repair on the extracted wires of the routed database by
       flavour swaps of logic and clock cells that change no wire (see below); a rerouting round only with
       ``ECO_REROUTE=1``
   * - ``finish``
     - the router's checker over the die before and after the fill, each time in a session of
       its own; the nets of markers inside its tiles routed again with every other net's wires
       held (see below); final checks (``check_antennas`` under the antenna guard, supplies,
       unrouted nets), ``final.odb``, ``final.def``, ``final.v`` and
       ``final.gds`` from the ECO database

The tree builder balances the branches of a gated tree coarsely. In run r05 one branch of the
free-running tree clocked the input port registers up to 78 ps after the mean, and in run r04
the spread inside the branches had cost 12,838 hold buffers. ``flow/clock_balance.tcl``
therefore moves the clock input of a clock gate or leaf buffer to another net of the same branch
(behind the same gate, or behind none) within 100 um, when its registers' mean arrival at the fast
corner lies more than 30 ps from the mean of all registers. For drivers of port registers the
tolerance is 12 ps and the reach 200 um. Three passes are made, each timed afresh, after the
clock buffers are legalized.

.. list-table:: Latest clock arrivals at the cts stage of run r05, before and after balancing
   :header-rows: 1

   * - Figure
     - As built (ps)
     - Balanced and repaired (ps)
   * - free-running spread, fast / slow
     - 110.0 / 136.3
     - 47.4 / 67.8
   * - gated spread, fast / slow
     - 69.0 / 132.8
     - 55.5 / 99.5
   * - port registers, farthest from the mean, fast / slow
     - 78.0 / 82.0
     - 12.3 / 30.9

The route stage's margins follow runs r05, r06 and r09. In r05 hold on the extracted wires came
out 11 ps below the stage's figure on global-route parasitics. Its slew margin was first set
from r05's worst signal slew, 11% above the estimate, at 15%; on r09's route database
(``scripts/slew_estimates.tcl`` and ``scripts/slew_estimates.py``) the 19 pins that extracted
over 300 ps had read 206 to 267 ps on global-route estimates, and three of them signed off over
the 320 ps limit. The stage now repairs slew from 192 ps (40%), and r10's route database read
277.1 ps at worst on extracted wires. In r06 the checksum paths into ``u_csum.u_partial_p10`` lost 11 ps of setup the same way,
and the input port ``in_empty[4]`` lost 17 ps of hold. Input ports take a 0 ps minimum delay
against a register near the mean, so the early and late derates alone (5% each way on about
240 ps of insertion at FF) cost them some 24 ps of hold. Their repair therefore runs against a
minimum input delay of -8 ps, which is put back to 0 once the repair is done. The route and shift
reports of a routed database read the extracted SPEF back at each corner.

Scan chains are stitched by location at the scan stage, before the tree exists. Neighbours there
often sit behind different clock gates, and in run r06 their shift paths and the ``scan_en``
paths took most of the 11,417 hold buffers of the cts stage. ``flow/scan_order.tcl`` reorders
each chain once the tree is built and balanced. A chain keeps its flops and both its ends. From
the first flop on, the next one is taken from a window of 256 flops of the old order: the
nearest on the same clock net, where the derates cost nothing, else the nearest whose clock
arrives at most 10 ps after the current one at the fast corner, else the earliest clocked one.
``reports/cts.scan_order.rpt`` gives each chain's links over that tolerance and its wire length
before and after.

The reordering can join flops far apart, where the window holds no near one. A scan flop
(``SDFHx1``) is the weakest driver on the die, and in run r08 one drove a hop of 101 um at
354 ps of slew on its extracted wires, against 320, while its placement estimate read 253 ps, so
no repair took it. After the reordering, every link from a flop's output straight into the next
flop's scan input that is longer than 60 um gets a ``BUFx2`` half way, on the scan input alone
(``buffer_long_hops`` in ``flow/scan_order.tcl``). ``reports/cts.scan_hops.rpt`` lists them: 41
of 14,297 links in run r09.

The shift view leaves ``scan_en`` free (see below), so its 14,313 scan enable pins carry a hold
check against the port. The shift session of the cts stage mends it at the root. A ``BUFx12f``
first takes the root net of the tree (51 pins across the die), and ``BUFx2`` delay buffers then
go between the port buffer and it, each driving only the next, until the worst hold slack at
those pins reaches the repair margin; repair then takes only what remains. The session checks
that chain and logs it. In run r08 the delay buffer itself drove the root net, a ``BUFx2`` into
51 pins, and sign-off read 373 ps of slew there in shift mode; the functional sessions' repairs
pass over that net, since ``scan_en`` is a constant in them. ``insert_buffer -net`` keeps the
loads on the net that it is given and hangs the driver on a new net, so each buffer is put on
the port buffer's output net. The session writes its slew misses on placement estimates to
``reports/cts.shift.electrical.rpt`` (none in run r09). The shift repair uses the cts
stage's 5 ps margin, since the func mode already times and repairs the scan inputs.

The ``eco`` stage (``flow/eco.sh`` around ``flow/eco.tcl``) starts from the routed database and
its extracted SPEF. Its first round always runs, because the route stage reports no slew, and a
second round runs while setup at SS is below 0 ps, hold at FF below 4 ps or a slew miss is
left. Each round is an OpenROAD session of its own, in which the SPEF is read at both corners.
By default a round changes no wire, since the kit's LVT and RVT layouts of a cell differ only in
the threshold-voltage layers. LVT cells on the paths that miss the 4 ps hold target, the
launching register included and the capturing one left out, take their RVT twin while the worst
setup keeps its floor. The RVT driver of a slew miss takes its LVT twin. Setup is then mended by
giving RVT logic cells on the worst paths their LVT twin (3 ps margin) while hold keeps its
floor. Setup swaps leave registers alone, because a faster register also shortens the hold of
its scan path, which has no logic. Where a setup miss is left once its data path is all LVT, the
LVT clock buffer that drives the capturing register, or the one above it, takes its RVT twin,
which delays that register's clock by a few ps; the swap stays only if the total negative
setup slack improves, the worst setup slack gets no worse and hold keeps its floor. In run r10
the checksum endpoint ``u_csum.u_partial_p10.q[43]`` missed by 0.35 ps with every data cell
LVT and its launch clock 76 ps after its capture clock; in r11 one ``BUFx12`` leaf of that
register's gated clock took its RVT twin and setup read +4.34 ps. The round then extracts and reports again, and it fails if
any net that had a wire has none. A round counts as better when neither the timing shortfall
nor the slew count rises and one of them falls, the rounds end at the first that is not, and
the best round's database and SPEF become ``eco.odb`` and ``eco.spef``.

A flavour-only round must not open the global router's incremental mode. In run r08 it did,
and the end of that mode removed the detailed wires of all 85 nets on swapped cells. The
round's timing then read faster paths (setup +3.40 ps), and once a register was swapped, a hold
path with no wire at all (-17.62 ps). The same reading in run r07 had been taken for a fault of
the swapped register. On r07's routed database, in a session without that mode, the launching
register of r07's hold miss swapped to RVT read +7.06 ps on that path after extraction, with
its 4.65 ps of wire. The wire check of the round was seen to fail on that case.

With ``ECO_REROUTE=1`` a round also repairs hold by ``repair_timing`` (8 ps margin) while hold
misses its target, and gives every driver of a slew miss the smallest stronger size of its
family that leaves a quarter of the limit for the rerouted wire, unless that takes hold below
its floor. The unchanged cells are then locked through detailed placement, and the wires of
every net whose pins changed, moved or changed size are removed and routed again inside the
global router's incremental mode. The hold target of 4 ps covers the 3.3 ps by which sign-off
read the fast corner below the flow's own extraction in run r06. Upsizing and swaps leave the
estimator's view of the changed pins stale (EST-0104), so no resizer command follows them.
Rerouting is not the default because it did not complete in run r08. There a round added 48
hold buffers, upsized four slew drivers and removed the wires of 108 nets. The detailed router
then worked over the whole die, ended its first pass with 2,248 markers and its second with
1,657 (M1 and M2 spacing), and stopped in its third with DRT-1231 on the scan enable pin of a
flop whose net the round had not changed, 92 minutes in.

The slew misses of run r07 had two causes. The shift session of the cts stage puts one
``BUFx2`` after the ``scan_en`` port buffer, sized for delay, and it drove 51 pins (four
``BUFx24`` repeaters among them) at 455 ps. Three logic and flop drivers on long nets read 322
to 362 ps. On r07's routed database the rerouting round's upsizing took the misses from 59 to 0
in the timer (``BUFx2`` to ``BUFx5``, ``SDFHx1`` to ``SDFHx2``, ``AND2x2`` to ``AND2x4`` and
``INVx1`` to ``INVx2``) without moving setup or hold, before the router stopped. A stronger delay
buffer in the shift session would avoid the first cause at its source, but a change there reruns
every stage from scan, so it is left to the next full run.

The detailed router counts its markers inside its own workers, and its count can miss one that
its checker, run afresh over the die, finds. In runs r10 to r12 the last pass counted none,
and sign-off's routing check found one M2 corner-spacing marker on ``net22083``, a ``scan_en``
tree net into 44 scan-enable pins: the M2 enclosure of one of the net's ``VIA23`` ends 8 nm
beside and 18 nm above the corner of the net's own M2 ``SE`` pin on an ``SDFHx1``, against M2's
20 nm corner spacing. The finish stage therefore runs the checker (``drt::check_drc``) over the
die ahead of the fill and again with the fill in place, lists its markers and routes the nets of
the markers inside the checker's tiles again (``flow/router_markers.tcl``), at most
``FINISH_REROUTE_ROUNDS`` rounds (2 by default) ahead of the fill and one with it.

A whole-die check also reports false markers at the edges of its tiles, which are seven
global-routing cells (3.99 um) square. On r12's ECO database it reported 1,148 markers; 1,147 lay
within 0.05 um of a tile edge, and the one that did not was sign-off's marker. Markers at tile
edges are counted and listed, and their nets keep their wires; sign-off's routing check, which
leaves such markers out, judges them.

Two things decide how the nets are routed again:

- The detailed router counts markers of its own on any reload of the routed database. Given
  ``net22083`` alone over the whole die (the ``whole`` form, ``FINISH_REROUTE_FORM=whole``), it
  counted 1,570 markers after its first pass (24 minutes) and 1,566 after its second, and stopped
  in its third with DRT-1231 on the ``D`` pin of a delay-line flop whose net it had not been
  given (run r12); given nothing to route, its first pass over the same database counted 1,563.
  Given all 392 nets that the 1,148 markers name, it stood at 2,035 markers six tenths through its
  first pass. The default ``held`` form (``flow/held_route.py``) therefore writes the database as
  DEF and reads it into a scratch session in which every other net becomes a special net whose
  wires are fixed shapes, which the router neither routes nor repairs. Global and detailed routing
  there route the named nets alone, around those shapes; their new wires are written as wire
  opcodes and put into the finish stage's database in place of the old ones (``splice_wires``),
  and nothing else of the scratch session comes back.
- The checker keeps the router's copy of the design from its first call in a session and does not
  read wires changed after it: in a trial of the held form on r12's ECO database, a second check
  in the same session still reported the marker of ``net22083``'s old via, which a check in a new
  session on the spliced database no longer found. Every check therefore runs in a session of
  its own on the database as it stands (``flow/router_check.tcl``), which also keeps the
  checker's memory (about 34 GB on this die) out of the finish stage's session.

In that trial (r12's ECO database, 12 threads), the first check found 1,148 markers with one
inside the tiles; the held route of ``net22083`` took 34 s, its router counting no marker; and the
second check found 1,147, all at tile edges. Run r13 repeated this in its finish stage (held route
31 s, 1,147 markers after it and with the fill, all at tile edges), and sign-off's routing check
found no rule violation. Should the whole form's router stop with DRT-1231
(a pin without an access point) on a net that was not touched, as in run r08, that net loses its
wire too and the router runs again, at most three times. The summaries are
``reports/finish.routed.markers.rpt`` and ``reports/finish.filled.markers.rpt``; markers left over
are reported, not repaired by hand. ``make router-markers-test`` (part of ``make test``) runs the
report parser on a good, an empty, an unparsed, a cut-off and a missing report; the splice on a
good wire file, whose nets' DEF it compares with the expected lines, and on eight bad ones; the
checker's session on two spliced nets on one M2 track (one short) and a track apart (none), and
on a missing database and setting; and the held route's session on a net that the design lacks
and on an empty list. It was seen to fail with the parser made to skip unparsed lines, and with
the splice made to take a net that was not asked for and a patch short of an offset.

Global routing keeps 60% of M2 and 45% of M3 in reserve, and 20% above. With a flat 25% the
router's markers after its first pass in run r04 lay on M2 and M3 for about three quarters,
while M6 and M7 carried 14% and 7% of their capacity.

The kit's clock gates carry the condition ``ENA + !ENA * SE`` on their CLK to GCLK arc, and with
that Liberty OpenSTA passes no clock edge through a gate whose SE pin is held at 1. The flow's
shift check therefore leaves ``scan_en`` free with a 0 ps input delay from the mean clock
arrival, so that every gated flop stays timed. Sign-off reads the kit's sequential Liberty with
that condition removed, so its shift mode times the gated flops with ``scan_en`` held at 1: in
run r22 each of the 16 ``scan_out`` ports had a setup and a hold check at SS, TT and FF, and
the flops that launch them were port registers of its skew check (the one behind
``scan_out[14]`` set the shift mode's worst figure, 33.3 ps from the mean arrival at SS). The
committed shift constraints are not changed for the flow. ``scripts/clock_report.tcl`` reports insertion delay and
spread for the free-running, gated and SRAM branches apart, and ``make scan-shift`` simulates a
pattern through every chain of the scan stage's netlist in Icarus.

Sign-off
--------

``make signoff`` runs the whole ``signoff run`` and, beside it, the project's own checks on the
final netlist and database, one after another (``scripts/signoff_all.sh``). A check that fails is judged against
``signoff/pending``, and the script ends in failure when one fails that has no row there.

The static drop is taken from one flip-chip bump of each supply every 50 um, the two supplies
offset by half a pitch. Each bump lands on an M9 bundle, and its 16 um pad is modelled as three
feed points 7 um apart along each strap of the bundle. ``scripts/power_sources.tcl`` writes these
points from the power grid stage into ``signoff/terryn_spp.power.toml``, and ``make check``
compares the committed file with the grid.

Idle power is measured by ``scripts/idle_power.sh``. The workload run of the bench is simulated
on the final netlist in Verilator with the kit's cell models, and the dump is cut at the bench's
``busy`` and ``idle`` figures. OpenROAD then reports power at the typical corner for each window
on extracted wires. The target is on standard-cell power, so the fakeram Liberty power is taken
out of each window's total and reported beside it. The standard cells may draw at most 15% in
the idle window of what they draw in the busy one.

Release 1.3 ECO
---------------

Release 1.3 is release 1.2 with the TTL rule of *Terryn-SPP interface*, made as a functional ECO
on release 1.2's final database. Release 1.2's RTL, bench and flow scripts stay as they are, so
``make signoff`` still rebuilds its database, and the change lives in ``eco/ttl``. Every stage
below writes under ``build/ttl`` and reruns only when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
     - Stops on
   * - ``ttl-source``
     - release sources, ``eco/ttl/*.patch``
     - ``build/ttl/src`` with its cases from the patched generator
     - a patch that does not apply, a generator error
   * - ``ttl-synth``
     - the patched RTL, release synthesis settings
     - ``build/ttl/synth/terryn_spp.v``
     - a Yosys error
   * - ``ttl-compare``
     - both netlists, ``eco/ttl/registers.txt``
     - ``build/ttl/compare/report.txt`` and the lists of changed and new registers
     - a removed register, a changed clock gate or cell, an unlisted new or changed register, an
       undecided proof
   * - ``ttl-patch``
     - release ``final.odb``, ``final.spef`` and ``final.v``, the patched netlist, the lists
     - ``build/ttl/flow/patch.odb``, ``reports/patch.*.rpt``, ``reports/scan.chains.rpt``
     - a reference to a cell that the database lacks, a new flop with no allowed anchor, a
       scan link that takes a functional load off its flop, a released cell that moved
   * - ``ttl-route``
     - ``patch.odb``
     - ``route.odb``
     - router markers left after the last round, a net without wires
   * - ``route.spef``
     - ``route.odb``
     - ``route.spef``, in a session that writes no database (``eco/ttl/extract.tcl``)
     - an extraction error
   * - ``ttl-repair``
     - ``route.odb``, ``route.spef``
     - ``repair.odb``, timing reports before and after
     - a released cell removed, moved or of a new size that cannot be put back, router markers
       left
   * - ``ttl-swap``
     - ``repair.odb``, ``repair.spef``
     - ``swap.odb``, ``reports/swap.cells.rpt``
     - a swap that changes a cell's layout
   * - ``ttl-finish``
     - ``swap.odb``
     - ``finish.odb``, ``finish.spef``, the checker's reports
     - as the release's finish stage
   * - ``ttl-close``, ``ttl-views``
     - ``finish.odb``, ``finish.spef``
     - ``close.odb``, ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``,
       ``reports/close.*``, ``build/ttl/views``
     - a swap that changes a cell's layout
   * - ``ttl-signoff``
     - all of the above
     - ``build/signoff/terryn_spp_ttl``
     - ``eco/ttl/signoff_all.sh``: the level's ``signoff run`` and the own checks

The patch derivation (``eco/ttl/derive_patch.py``) walks back from the D pin of every changed and
new register through the patched netlist. A walk stops at a register, a macro, a clock gate or a
port, and at any net whose 9,216 random bits equal those of a net of the release that the final
database still drives. Both netlists are simulated with the same bits on their registers,
macros and ports, and every cell is evaluated by its Liberty function. Each source's bits come in
nine segments of 1,024, of bias 1/2, 1/4 and 3/4, 1/8 and 7/8, 1/32 and 31/32, 1/128 and 127/128:
with 2,048 bits of even bias, nets that differ only where a field is all zeros or all ones were
taken for each other, and sign-off's equivalence check of run r19 found 16 registers changed
(design review T12). The gates passed on the way
are the patch. The random match is a heuristic only; sign-off's equivalence check of the final
netlist against the patched synthesis decides.

The patch stage (``eco/ttl/patch.tcl``) adds those gates and the new registers as scan flops,
rewires the changed registers' D pins and removes the gates that are left without loads, back to
their inputs. New registers join the scan chains one at a time, always one of the shortest, after
an anchor flop on a branch of their own clock gate or one clocked at most 10 ps later at FF, and
take that branch as their clock. The link is the first pin on the anchor's shift path whose net
drives the shift path alone: in run r17 two links were taken at a hold buffer that also drove the
anchor's tap data, which then came from the new register (design review T11). The stage records
each anchor's functional loads before its link and stops if any reaches another driver after the
last one; ``make ttl-scan-link-test`` shows that check passing the stage's link on release 1.2's
database and stopping on r17's. A link longer than 30 um gets a scan buffer at each end, so that
the long wires do not load the flops' functional outputs. New cells go first to the mean place of
the cells they connect to. Then each, in order of name, takes the nearest 5 um bin of the core
that has room for it: at most five new cells a bin, and new cell area at most 40% of the bin's
fill. Without that, in run r16, up to 93 new cells went into 100 um2 of the release's most
crowded areas and the held route could not finish there. The new cells are legalized with every
other cell locked. The fill is removed for the legalization, and every filler that no new cell
covers returns under its own name and place.

The route stage routes the nets whose pins changed with every other net's wires held
(the ECO's held route, below), in rounds. A round's markers name the nets that the next round routes
together with the patch. So do the nets of the cells within 1 um of each marker, since in run r15
a single round left 216 markers at the new cells' pins, most of them against held wires, and in
r16 a round that added only the marker nets stopped helping. In r17 the three rounds left 90, 1
and 0 markers.

The repair stage times the routed patch on its extracted wires. The resizer works on every net, since a buffer
on a net with a released driver or load needs that cell's pin. It estimates the nets that it
changes from their placement and keeps every other net's extracted values, and repairs slew to
12% under the limit (281.6 ps at SS, above release 1.2's worst of 277.1 ps), since in run r19
75 pins that it had left under the limit read over it in sign-off (design review T14). It removes no buffer,
clones no gate and swaps no pins. After its last command every released cell that it sized goes
back to its own size, in the flavour that it chose. Flavour swaps (LVT and RVT share their
layout) then mend what the estimate shows left, released cells included. The stage legalizes what it added or
resized and routes its nets in rounds: after the first, each round routes only the last round's
marker nets and the nets of the cells beside each marker, with every other wire held. The repair
reads the route stage's wires as extracted by a session that writes no database, since
extraction drops the router's patches from the wires that it reads (run r17). The swap stage
then swaps RVT cells on the worst setup paths of the extracted repair to their LVT twins, with
hold kept at 4 ps or more at FF; no cell moves and no wire changes. The finish stage is the
release's, with the fill of the remaining gaps named apart from the release's fill, and with
the ECO's own held route (``eco/ttl/held_route.py``, which ``eco/ttl/held.tcl`` puts in place of
the release's). The release's held route turns each held net into fixed boxes without the
router's patches on its wire, so the scratch router counted no marker where the checker over
the die later found 1,453 inside its tiles (run r17, design review T10). The ECO's held route
adds the patches as fixed boxes too. The finish stage runs the checker over the die first,
routes the nets of the markers inside its tiles again in the ECO's held route, and checks again:
one round before the fill, and a check after it. Clock nets that the markers name keep their
wires and their signal partners are routed again, since in run r19 the round's 56 rerouted clock
nets made a memory's clock 14 ps later at FF (design review T13). The held route does not judge
corner spacing against held wires, and three attempts have not closed those markers (T10); a
round costs about an hour and the next did not converge, so the stage stops after one. The ECO's held route also writes a
wire's non-default rule by its name and splices it as the rule of its path's layer (the
release's form failed on the first clock net, run r18), and it keeps each session's wires beside
a key, the SHA-256 of the session's DEF, net list, script and settings: a later run of the stage
whose session would have the same key splices those wires and does not route again. The route
and repair stages use it too (the release's until run r19); their marker counts are a guide
only, and the finish stage's checker decides.

The close stage (``eco/ttl/close.tcl``) reads the finish stage's database and SPEF and swaps
flavours: LVT cells on the worst hold paths to RVT, to 4 ps at FF with setup kept at or above the
lower of its figure and 0, then RVT cells on the worst setup paths to LVT, to 3 ps at SS with
hold kept. It writes the final database, DEF and netlist before extracting, since extraction
drops the router's patches, then extracts and reports the final timing; the shift mode's
timing follows in a session of its own. In run r19 the finish stage's routing had taken setup to
-14.19 ps at SS and hold to -6.32 ps at FF.

The ``[frozen]`` table of the change's level (``signoff/terryn_spp_ttl.frozen.toml``) is
generated by ``eco/ttl/frozen_table.py`` from the patch stage's cell report and committed.
``make ttl-frozen-check``, which ``make ttl-signoff`` runs first, stops when the committed table
is not the one the patch stage gives, and ``make ttl-frozen-test`` shows the generator and the
comparison failing on bad input.
