# Terryn-SPP

Terryn-SPP is the NSH service-path processor of one 200 Gb/s port group of a service-chaining
router. It takes a 512-bit packet stream from tunnel termination, finds the NSH header behind
Ethernet, VLAN, MPLS, IPv4 or IPv6 with UDP/VXLAN-GPE or GRE, looks up the service path in four
hashed ways, decrements the service index, strips MD type 2 TLVs or inserts a template, keeps the
outer lengths and checksums true, and sends the packet to the traffic manager at a fixed latency
of 14 cycles. Configuration packets from the CPU port write and read its tables in band. It is one
flat block on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with eight SRAM macros.

<img src="runs/r08_layout.png" width="240" alt="routed design, run r08">

The design is **not signed off**. Run r08, a `make signoff` at commit 5e67c49 in a fresh clone,
ended in `SIGNOFF OPEN` with 26 checks passed and one open, listed in `signoff/pending`:

- electrical: signal slew of 373 ps against 320 ps at SS on 55 pins. 52 of them sit behind the
  `scan_en` delay buffer that the shift session of the clock tree stage puts after the port
  buffer (one `BUFx2` into 51 pins), and 3 on the net of one scan flop. Both drivers need a
  stronger size, and so new wires, and the ECO stage's rerouting round did not complete in r08.

Setup and hold pass at every corner and in both modes: +3.29 ps at SS and +4.44 ps at FF on
extracted wires, after the ECO stage swapped 33 cells between their LVT and RVT twins on r07's
routed database. The run reused r07's stages up to route through the content stamps, since
their inputs had not changed. The project's own checks passed on the final netlist and database,
idle power on a second try with a longer deadline (see the table). `signoff run --release` was
run after it and failed on the open slew check (see Release 1.0).

The RTL is frozen at c419d0e: 68,697 synthesized cells, 9,261 um2 of cells and 21,653 um2 with
the macros. The outline is fixed at the figures of that freeze. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from run r08 (`runs/r08_eco_closure.rst`): RTL c419d0e, flow at 5e67c49 (stages up
to route unchanged since c263bce and built in r07). Timing is sign-off's, on extracted wires.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 1.176 ns (850 MHz) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +3.29 ps at SS; +331 ps at TT, +492 ps at FF | sign-off, r08 |
| hold | 8 ps uncertainty, every corner | +4.44 ps at FF, +10.3 ps at TT, +19.1 ps at SS, func and shift | sign-off, r08 |
| scan_clk | 100 MHz, shift mode | setup +280 ps at SS, hold as func; 16 chains of 894 or 895 flops; shift simulation passes through every chain of the final netlist | sign-off and `scripts/scan_shift.sh`, r08 |
| Port budgets | 470 ps in, 590 ps out, from the mean clock arrival | port registers within 32.9 ps of the mean (limit 58.8) | sign-off, r08 |
| Clock slew | 60 ps at TT | 46.7 ps | sign-off, r08 |
| Signal slew | Liberty's 320 ps | 373 ps at SS on 55 pins (52 behind the `scan_en` delay buffer); TT and FF pass | sign-off, r08, open |
| Latency | at most 15 cycles | 14 cycles | sign-off goals, r08 |
| Throughput | a packet every second cycle | 500 packets per 1,000 cycles | sign-off goals, r08 |
| Die area | at most 48,100 um2 | 48,008 um2 (179.604 x 267.30 um) | sign-off goals, r08 |
| Size | about 50,000 cells | 68,697 synthesized cells at `TLV_MAX` 4, 21,653 um2 with the macros | r07 |
| Outline | 1.5:1, 48% starting utilization | 175.284 x 262.98 um core, 1.500, 47.78%; 53% after routing | r08 |
| Edges | ingress west, egress east, reset and test north | pass | `scripts/check_floorplan.py`, r08 |
| Layers | signals M2 to M7, M8 and M9 power | detailed route clean, 0 of 80,576 nets open, 869,396 um of wire | sign-off routing, r08 |
| DRC and LVS | the kit's deck | DRC passes on the windows that sign-off drew; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off, r08 |
| SLVT | none in any netlist or database | 0 in every netlist and database, the ECO's included | `scripts/count_slvt.py`, r08 |
| Power | workload window | 56.1 mW, 21.7 mW of it in the macros | sign-off, r08 |
| Static IR drop | at most 3% per rail | 1.15% (8.06 mV) on VDD, 0.74% on VSS | sign-off, r08 |
| Idle power | standard cells at most 15% of the workload's | 9.48% (standard cells 2.59 mW idle against 27.30 mW busy); measured after the sign-off run at a935f0e, beside the release run, since at 5e67c49 the check's 1,200 s deadline ran out in the Verilator build | `scripts/idle_power.sh`, r08 |
| Hand-off views | pins, ports and port timing agree with the database | pass: 1,105 LEF pins as the database's, Liberty pins as the netlist's, setup and hold within 0.001 ps of flat timing, clock to output within 1.86 ps (limit 2); the bad views fail | `scripts/check_views.py`, r08 |
| Bench coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, r08 and CI |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, r08 |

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
router needs 37 GB). The ECO stage took 13 minutes in r08 with its default flavour-only rounds;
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

- Signal slew at SS (r08): 373 ps against 320 on 55 pins. The delay buffer at the `scan_en`
  root is a `BUFx2` that the shift session sized for hold, and it drives the whole tree below the
  port buffer. A rerouting ECO round upsized it and the three other weak drivers, which cleared
  every slew miss in the timer, but its detailed route kept 1,657 markers after two passes and
  stopped with DRT-1231 in the third, so the default ECO round changes flavours only. A stronger
  delay buffer in the shift session fixes the cause, at the price of a back-end run from scan.
- The ECO stage's detailed router works over the whole die, so a rerouting round costs at least
  90 minutes and 38 GB here, and it has not completed on this design.
- Setup is met by margin and LVT swaps, not structurally: the checksum mask of edit stage 9 into
  `u_csum.u_partial_p10` still holds 64 of the 100 worst endpoints at the cts stage.
- Hold buffers fell from 12,854 (r06) to 7,041 (r07 and r08), 45% fewer, short of half.
- Synthesized size is 68,697 cells against the planned 50,000 (design review P2).
- Mutant survivors: one comparison in the edit control (`region_high[3]` stuck at 1) that can
  change no output, since the constant it is compared with has that bit set, and two delay-line
  clock-gate enables that change only tap data, which the specification leaves unspecified
  while a tap is not valid. Sign-off's proof did not settle any of the three.
- The four-state reset simulation runs on RTL that Yosys has flattened into plain Verilog,
  because Icarus 13 cannot compile some of the SystemVerilog directly. The idle-power check
  simulates in Verilator for the same reason.
- Sign-off's lock check compares the limits with a lock folder beside the checkout. The clean
  clones of r07 and r08 had none, so it read N/A there. `signoff lock` in the working checkout
  at 5e67c49 passed (no locked file missing or changed).

## Release 1.0

Release 1.0 is the commit that carries this section. Its design, flow, constraints and sign-off
configuration are those of run r08: `make signoff SIGNOFF_ARGS=--record` at 5e67c49 gave
`SIGNOFF OPEN` (26 passed, electrical open), and `signoff run signoff/terryn_spp.toml --release`
after it, at a935f0e, gave `SIGNOFF FAIL` (27 passed, the record check included), because the
release bars allow no open item. Commits after 5e67c49 change only the idle-power check's
deadline, the documents and the records. The block is **not signed off**, and the release goes
out from r08's database with this open item:

| Item | Figure | Cause |
|---|---|---|
| signal slew at SS, func and shift | 373 ps against 320 ps on 55 pins | the `scan_en` delay buffer of the shift session (`BUFx2` into 51 pins) and one scan flop on a long net; a stronger size needs a rerouting ECO round, which did not complete |

The hand-off views (`make views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, func
and shift SDC) come from r08's final database and passed the views check. None of them is
committed. The records are `runs/r08_eco_closure.rst` and `runs/runs.rst`.
