# Terryn-SPP

Terryn-SPP is the NSH service-path processor of one 200 Gb/s port group of a service-chaining
router. It takes a 512-bit packet stream from tunnel termination, finds the NSH header behind
Ethernet, VLAN, MPLS, IPv4 or IPv6 with UDP/VXLAN-GPE or GRE, looks up the service path in four
hashed ways, decrements the service index, strips MD type 2 TLVs or inserts a template, keeps the
outer lengths and checksums true, and sends the packet to the traffic manager at a fixed latency
of 14 cycles. Configuration packets from the CPU port write and read its tables in band. It is one
flat block on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with eight SRAM macros.

<img src="runs/r11_layout.png" width="240" alt="routed design, run r11">

The design is **not signed off**. Run r11, a `make signoff` at commit 3b95b5e in a fresh clone,
ended in `SIGNOFF FAIL` with 25 checks passed and two failed:

- routing: one M2 corner-spacing marker on `net22083`, a `scan_en` tree net, which sign-off's
  router-rule check finds and the detailed router's last pass did not count. It needs that net
  routed again, and the ECO stage's rerouting round has not completed on this design. This is
  the one row of `signoff/pending`.
- electrical: only because the clone's pending list still held r09's slew row, which the tool
  asks to remove once nothing fails under it. Every slew and capacitance item passed (worst
  277.1 ps at SS against 320).

Setup and hold pass at every corner and in both modes: +4.34 ps at SS and +4.45 ps at FF on
extracted wires. Run r10 (flow 6a465e3) routed the block again with the route stage's slew
repair starting from 192 ps instead of 272, which cleared r09's three slew misses, and missed
setup by 0.35 ps on one checksum endpoint; r11 reused r10's routed database and its ECO stage
gave that endpoint's capture clock buffer its RVT twin. See `runs/r10_route_slew_margin.rst`
and `runs/r11_clock_flavour_eco.rst`.

The RTL is frozen at c419d0e: 68,697 synthesized cells, 9,261 um2 of cells and 21,653 um2 with
the macros. The outline is fixed at the figures of that freeze. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from run r11 (`runs/r11_clock_flavour_eco.rst`): RTL c419d0e, flow at 3b95b5e. Timing is
sign-off's, on extracted wires.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 1.176 ns (850 MHz) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +4.34 ps at SS; +330 ps at TT, +414 ps at FF | sign-off, r11 |
| hold | 8 ps uncertainty, every corner | +4.45 ps at FF, +12.3 ps at TT, +18.1 ps at SS, func and shift | sign-off, r11 |
| scan_clk | 100 MHz, shift mode | setup +279 ps at SS, hold as func; 16 chains of 894 or 895 flops; shift simulation passes through every chain of the final netlist | sign-off and `scripts/scan_shift.sh`, r11 |
| Port budgets | 470 ps in, 590 ps out, from the mean clock arrival | port registers within 31.0 ps of the mean in func, 33.3 ps in shift (limit 58.8) | sign-off, r11 |
| Clock slew | 60 ps at TT | 45.4 ps | sign-off, r11 |
| Signal slew | Liberty's 320 ps | 277.1 ps at SS, no pin over; TT and FF pass | sign-off, r11 |
| Latency | at most 15 cycles | 14 cycles | sign-off goals, r11 |
| Throughput | a packet every second cycle | 500 packets per 1,000 cycles | sign-off goals, r11 |
| Die area | at most 48,100 um2 | 48,008 um2 (179.604 x 267.30 um) | sign-off goals, r11 |
| Size | about 50,000 cells | 68,689 synthesized cells at `TLV_MAX` 4; 81,638 placed, 24,453 um2 with the macros | sign-off, r11 |
| Outline | 1.5:1, 48% starting utilization | 175.284 x 262.98 um core, 1.500, 47.78%; 53.5% after routing | r11 |
| Edges | ingress west, egress east, reset and test north | pass | `scripts/check_floorplan.py`, r11 |
| Layers | signals M2 to M7, M8 and M9 power | 869,218 um of wire; the router's last pass counted 0 markers, sign-off's rule check finds 1 (M2 corner spacing) | sign-off routing, r11, open |
| DRC and LVS | the kit's deck | DRC passes on the windows that sign-off drew; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off, r11 |
| SLVT | none in any netlist or database | 0 in every netlist and database, the ECO's included | `scripts/count_slvt.py`, r11 |
| Power | workload window | 56.2 mW, 21.7 mW of it in the macros | sign-off, r11 |
| Static IR drop | at most 3% per rail | 1.15% (8.06 mV) on VDD, 0.75% on VSS | sign-off, r11 |
| Idle power | standard cells at most 15% of the workload's | 9.43% in r10 (2.589 mW idle against 27.446 mW busy); r11, whose netlist differs by one clock buffer's flavour, was still measuring when this README was written | `scripts/idle_power.sh`, r10 |
| Hand-off views | pins, ports and port timing agree with the database | pass: LEF pins as the database's, Liberty pins as the netlist's, setup and hold within 0.01 ps of flat timing, clock to output within 2 ps; the bad views fail (r10; r11's bad views were still running when this README was written) | `scripts/check_views.py`, r11 |
| Bench coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, r11 and CI |
| Mutants | 26 of 30 overall, 14 of 20 in control | 100% overall, 90% in control | sign-off mutants, r11 |

The design is flat, so its sign-off timing is its flat timing.

## Building and testing

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog 13 and Python 3 (standard library only). The platform is copied
without SLVT into `build/` by `scripts/setup_platform.py`; nothing of the kit is committed.

The test command is `make test`, which CI runs through `.ci/run`. It runs:

- `make bench`: `signoff run signoff/terryn_spp.toml --only lock,design,bench,coverage,mutants`;
- `make flow-ci`: synthesis, floorplan, power grid and global placement, stopping on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
  supply;
- `make early-ci`: `signoff run --early` on the globally placed database;
- `make check-ci`: the floorplan and scan check, the SLVT count, the check that the committed
  cases equal the model's output, the four-state reset simulation, the check that the committed
  bump feed points match the power grid, and `make platform-test`, which shows the SLVT-free
  set-up script failing on its bad inputs and passing on the installed kit.

`make place` builds the placed database; `make scan`, `make cts`, `make route`, `make eco` and
`make finish` continue to the final database and GDS, and `make scan-shift` shifts a pattern
through every chain. `make views` writes the hand-off views to `build/views`: the abstract LEF,
a Liberty timing model for the slow and the fast corner, the netlist, the SPEF (one set of
extraction rules serves both corners), the GDS and the func and shift SDC. `make views-check`
reads them as chip integration will, and `make views-check-faults` shows that check failing on
bad views.

`make signoff` rebuilds everything from a clean checkout to the GDS and the views, and then runs
`scripts/signoff_all.sh`: the whole `signoff run signoff/terryn_spp.toml`, followed by the
project's own checks on the final netlist and database (scan shift, four-state reset simulation,
SLVT count of every netlist and database, the ECO's included, floorplan and utilization, the
views check and its bad views, idle power against the sustained workload). On this 15-core
machine r07 took about 5 hours for it, 165 minutes of which in the route stage (the detailed
router needs 37 GB). The ECO stage took 10 to 13 minutes in r08 and r09 with its default flavour-only rounds;
`ECO_REROUTE=1 make eco` allows rerouting rounds, which have not completed on this design.
`make flow-check` and `make flow-faults` run the project's own checks on
the placed database and show them failing on bad inputs. `make cases` regenerates the test
cases from the reference model, `make idle-power` measures idle power on the final netlist, and
`make power-sources` writes the bump feed points that sign-off uses for the static drop. Each
stage reruns only when the content of its inputs changes.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, physical flow, design review |
| `rtl/` | SystemVerilog RTL, one module per file; macros, clock gates and the synchronizer behind wrappers |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/reset_x/` the four-state reset simulation; `tests/faults/` bad inputs for the flow checks; `tests/scan_shift/` and `tests/idle_power/` the netlist simulations' tops and fault cases; `tests/views/` bad hand-off views; `tests/setup_platform/` bad kits for the set-up script |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages: floorplan, power grid, placement, scan, clock tree, routing, ECO, finish and views |
| `scripts/` | platform set-up, SLVT count, floorplan check, views check, clock and hold-buffer reports, integration figures, reset, scan-shift and idle-power simulations, bump feed points, pictures, the whole sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |

## Open items

- Routing (r10, r11): one M2 corner-spacing marker on `net22083`, a `scan_en` tree net, in
  sign-off's router-rule check; the detailed router's last pass counted none. It needs the net
  routed again. Not tried: the rerouting ECO round on that net alone.
- The ECO stage's detailed router works over the whole die, so a rerouting round costs at least
  90 minutes and 38 GB here, and it has not completed on this design (r08).
- Setup is met by margin, LVT swaps and one later capture clock, not structurally: the worst
  setup path is still the checksum mask of edit stage 9 into `u_csum.u_partial_p10` (64 of the
  100 worst endpoints at the cts stage in r07 and in r09, whose clock tree r10 and r11 reuse).
- Hold buffers: 7,030 in r10 and r11 against 12,854 in r06, 45% fewer, short of half.
- Synthesized size is 68,697 cells against the planned 50,000 (design review P2).
- Mutant survivors: one comparison in the edit control (`region_high[3]` stuck at 1) that can
  change no output, since the constant it is compared with has that bit set, and two delay-line
  clock-gate enables that change only tap data, which the specification leaves unspecified
  while a tap is not valid. Sign-off's proof did not settle any of the three.
- The four-state reset simulation runs on RTL that Yosys has flattened into plain Verilog,
  because Icarus 13 cannot compile some of the SystemVerilog directly. The idle-power check
  simulates in Verilator for the same reason.
- Sign-off's lock check compares the limits with a lock folder beside the checkout. The clean
  clones of r07 to r11 had none, so it read N/A there. `signoff lock` in the working checkout
  at 5e67c49 passed (no locked file missing or changed).

## Release 1.0

Release 1.0 is the commit that carries this section. Its design, flow, constraints and sign-off
configuration are those of run r11: `make signoff SIGNOFF_ARGS=--record` at 3b95b5e gave
`SIGNOFF FAIL` (25 passed; routing failed on one marker, electrical only on the stale pending
row). `signoff run signoff/terryn_spp.toml --release` was started after it on the same
database; its verdict was not in when this section was written. Commits after 3b95b5e change only the documents, the records, the analysis scripts and
the pending list. The block is **not signed off**, and the release goes out from r11's database
with this open item:

| Item | Figure | Cause |
|---|---|---|
| routing rules | 1 corner-spacing marker on M2, `net22083` | a `scan_en` tree net left so by the detailed router, whose last pass counted 0 markers; routing it again needs the rerouting ECO round, which has not completed on this design |

The hand-off views (`make views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, func
and shift SDC) come from r11's final database. None of them is committed. The records are
`runs/r10_route_slew_margin.rst`, `runs/r11_clock_flavour_eco.rst` and `runs/runs.rst`.
