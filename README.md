# Terryn-SPP

Terryn-SPP is the NSH service-path processor of one 200 Gb/s port group of a service-chaining
router. It takes a 512-bit packet stream from tunnel termination, finds the NSH header behind
Ethernet, VLAN, MPLS, IPv4 or IPv6 with UDP/VXLAN-GPE or GRE, looks up the service path in four
hashed ways, decrements the service index, strips MD type 2 TLVs or inserts a template, keeps the
outer lengths and checksums true, and sends the packet to the traffic manager at a fixed latency
of 14 cycles. Configuration packets from the CPU port write and read its tables in band. It is one
flat block on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with eight SRAM macros.

<img src="runs/r07_layout.png" width="240" alt="routed design, run r07">

The design is **not signed off**. Run r07 took the full design from a clean clone through every
stage to the GDS, the hand-off views and a whole `signoff run`, whose verdict was `SIGNOFF FAIL`
with 25 checks passed. Two checks miss, both listed in `signoff/pending`:

- slack: setup -4.74 ps at SS on 6 of 29,574 endpoints (the checksum mask of edit stage 9 into
  `u_csum.u_partial_p10`), and hold -2.81 ps at FF on one scan input;
- electrical: signal slew of 455 ps against 320 ps at SS on 59 pins of the `scan_en` tree, which
  the delay buffer that r07 added at its root drives.

The ECO stage's flavour swaps took setup to +3.33 ps on r07's extracted wires without rerouting,
but its hold repair needs a rerouting round that r07 did not complete, so the routed database
went to sign-off. The project's own checks are listed below. The release of the block has not
been run, since it is not signed off.

The RTL is frozen at c419d0e: 68,697 synthesized cells, 9,261 um2 of cells and 21,653 um2 with
the macros. The outline is fixed at the figures of that freeze. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from run r07 (`runs/r07_closure_pass.rst`): RTL c419d0e, flow at c263bce for the
ECO stage onwards and at 0893f0d before it. Timing is sign-off's, on extracted wires.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 1.176 ns (850 MHz) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup -4.74 ps at SS on 6 of 29,574 endpoints | sign-off, r07, open |
| hold | 8 ps uncertainty, every corner | -2.81 ps at FF on 1 scan input, func and shift; TT passes | sign-off, r07, open |
| scan_clk | 100 MHz, shift mode | setup passes, hold as func; 16 chains of 894 or 895 flops; shift simulation passes through every chain of the final netlist | sign-off and `scripts/scan_shift.sh`, r07 |
| Port budgets | 470 ps in, 590 ps out, from the mean clock arrival | port registers within 32.9 ps of the mean (limit 58.8) | sign-off, r07 |
| Clock slew | 60 ps at TT | 46.7 ps | sign-off, r07 |
| Signal slew | Liberty's 320 ps | 455 ps at SS on 59 `scan_en` pins; TT and FF pass | sign-off, r07, open |
| Latency | at most 15 cycles | 14 cycles | sign-off goals, r07 |
| Throughput | a packet every second cycle | 500 packets per 1,000 cycles | sign-off goals, r07 |
| Die area | at most 48,100 um2 | 48,008 um2 (179.604 x 267.30 um) | sign-off goals, r07 |
| Size | about 50,000 cells | 68,697 synthesized cells at `TLV_MAX` 4, 21,653 um2 with the macros | r07 |
| Outline | 1.5:1, 48% starting utilization | 175.284 x 262.98 um core, 1.500, 47.78%; 53% after routing | r07 |
| Edges | ingress west, egress east, reset and test north | pass | `scripts/check_floorplan.py`, r07 |
| Layers | signals M2 to M7, M8 and M9 power | detailed route clean, 869,396 um of wire | sign-off routing, r07 |
| DRC and LVS | the kit's deck | DRC passes on the windows that sign-off drew; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off, r07 |
| SLVT | none in any netlist or database | 0 in every netlist and database, the ECO's included | `scripts/count_slvt.py`, r07 |
| Power | workload window | 56.1 mW, 21.7 mW of it in the macros | sign-off, r07 |
| Static IR drop | at most 3% per rail | 1.15% (8.06 mV) on VDD, 0.74% on VSS | sign-off, r07 |
| Idle power | standard cells at most 15% of the workload's | not measured: the Verilator build of the final netlist timed out at 1,200 s (the check fails); r06 read 9.3% | `scripts/idle_power.sh`, r07 |
| Hand-off views | pins, ports and port timing agree with the database | pass: 1,105 LEF pins as the database's, Liberty pins as the netlist's, setup and hold within 0.001 ps of flat timing, clock to output within 1.86 ps (limit 2) | `scripts/check_views.py`, r07 |
| Bench coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, in CI |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |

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
router needs 37 GB). `make flow-check` and `make flow-faults` run the project's own checks on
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

- Slack (r07): setup misses by 4.74 ps at SS on 6 endpoints, the checksum mask of edit stage 9
  into `u_csum.u_partial_p10`. Setup margin at the cts and route stages narrowed it from
  10.61 ps, and the ECO's LVT swaps closed it on r07's wires (+3.33 ps), but the path is still
  64 of the 100 worst endpoints at the cts stage. Its cause, the mask fan-out and the 4:2 tree in
  one cycle, is not fixed.
- Hold misses by 2.81 ps at FF on one scan input. Its ECO round (48 hold buffers, 96 nets
  rerouted) did not finish in r07.
- Signal slew at SS on the `scan_en` tree (455 ps against 320 on 59 pins): the delay buffer that
  r07 added at its root is too weak, and no slew repair follows it.
- The ECO stage's detailed router works over the whole die, so a rerouting round costs about
  50 minutes and 35 GB here.
- Synthesized size is 68,697 cells against the planned 50,000 (design review P2).
- Mutant survivors: one comparison in the edit control (`region_high[3]` stuck at 1) that can
  change no output, since the constant it is compared with has that bit set, and two delay-line
  clock-gate enables that change only tap data, which the specification leaves unspecified
  while a tap is not valid. Sign-off's proof did not settle any of the three.
- The four-state reset simulation runs on RTL that Yosys has flattened into plain Verilog,
  because Icarus 13 cannot compile some of the SystemVerilog directly. The idle-power check
  simulates in Verilator for the same reason.
- Release 1.0 has not been run: `signoff run --release` waits for a signed-off closing run.
