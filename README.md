# Terryn-SPP

Terryn-SPP is the NSH service-path processor of one 200 Gb/s port group of a service-chaining
router. It takes a 512-bit packet stream from tunnel termination, finds the NSH header behind
Ethernet, VLAN, MPLS, IPv4 or IPv6 with UDP/VXLAN-GPE or GRE, looks up the service path in four
hashed ways, decrements the service index, strips MD type 2 TLVs or inserts a template, keeps the
outer lengths and checksums true, and sends the packet to the traffic manager at a fixed latency
of 14 cycles. Configuration packets from the CPU port write and read its tables in band. It is one
flat block on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with eight SRAM macros.

<img src="runs/r13_layout.png" width="240" alt="routed design, run r13">

The design is **signed off**. Run r13, a `make signoff SIGNOFF_ARGS=--record` in a fresh clone
with an empty build folder (flow at 8606e85), ended in `SIGNOFF PASS`: 27 checks passed, none
failed, and `signoff/pending` is empty; every own check passed on the final netlist and database.
`signoff run signoff/terryn_spp.toml --release` on the same database then gave `SIGNOFF PASS`
(28 passed, the record check among them).
See `runs/r13_held_reroute.rst`. Run r14 repeated it from an empty build folder at 6017c98 with
the same figures and the same verdict (`runs/r15_ttl_patch.rst`). Run r21 built it again from an
empty build folder with the shift-mode hand-off views and the antenna guard (flow at e0aea6b,
RTL c419d0e) and repeated r13's routed database and figures: `SIGNOFF PASS`, 28 passed (the lock
check among them), every own check passing, `runs/signoff.csv` unchanged
(`runs/r21_views_antenna.rst`). Run r22 ran the sign-off again on r21's database at 1883967 and
read its shift mode's port timing: `SIGNOFF PASS`, with every `scan_out` timed at each corner
(`runs/r22_shift_scan_out.rst`).

Release 1.3, the TTL rule of RFC 8300 made as a functional ECO on release 1.2's database, is in
progress and **not signed off** (section Release 1.3 below).

Setup and hold pass at every corner and in both modes: +4.34 ps at SS and +4.45 ps at FF on
extracted wires. The last open check of r10 to r12, one M2 corner-spacing marker on a `scan_en`
tree net, was closed in the finish stage: the net is routed again in a scratch session in which
every other net's wires are held fixed, and only its new wires come back (`flow/held_route.py`).

The RTL is frozen at c419d0e: 68,697 synthesized cells, 9,261 um2 of cells and 21,653 um2 with
the macros. The outline is fixed at the figures of that freeze. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures come from run r13 (`runs/r13_held_reroute.rst`): RTL c419d0e, flow at 8606e85. Run r21
(flow at e0aea6b) repeated every one of them on the same routed database, and the hand-off
views row is r21's. Run r22 (sign-off alone, at 1883967) repeated them again on r21's database
and adds the shift mode's `scan_out` figures. Timing is sign-off's, on extracted wires.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk | 1.176 ns (850 MHz) at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +4.34 ps at SS; +330 ps at TT, +414 ps at FF | sign-off, r13 |
| hold | 8 ps uncertainty, every corner | +4.45 ps at FF, +12.3 ps at TT, +18.1 ps at SS, func and shift | sign-off, r13 |
| scan_clk | 100 MHz, shift mode | setup +279 ps at SS, hold as func; 16 chains of 894 or 895 flops; shift simulation passes through every chain of the final netlist | sign-off and `scripts/scan_shift.sh`, r13 |
| Port budgets | 470 ps in, 590 ps out, from the mean clock arrival | port registers within 31.0 ps of the mean in func (limit 58.8) and 33.3 ps in shift (limit 500), the flops that launch `scan_out` among them; every `scan_out` timed in shift at SS, TT and FF, hold +67.7 ps at FF at worst | sign-off, r13 and r22 |
| Clock slew | 60 ps at TT | 45.4 ps | sign-off, r13 |
| Signal slew | Liberty's 320 ps | 277.1 ps at SS, no pin over; TT and FF pass | sign-off, r13 |
| Latency | at most 15 cycles | 14 cycles | sign-off goals, r13 |
| Throughput | a packet every second cycle | 500 packets per 1,000 cycles | sign-off goals, r13 |
| Die area | at most 48,100 um2 | 48,008 um2 (179.604 x 267.30 um) | sign-off goals, r13 |
| Size | about 50,000 cells | 68,689 synthesized cells at `TLV_MAX` 4; 81,638 placed, 24,453 um2 with the macros | sign-off, r13 |
| Outline | 1.5:1, 48% starting utilization | 175.284 x 262.98 um core, 1.500, 47.78%; 53.5% after routing | r13 |
| Edges | ingress west, egress east, reset and test north | pass | `scripts/check_floorplan.py`, r13 |
| Layers | signals M2 to M7, M8 and M9 power | 869,220 um of wire; 0 rule violations, 0 shorts, 0 opens | sign-off routing, r13 |
| DRC and LVS | the kit's deck | DRC passes on the windows that sign-off drew; LVS traces metal to the cells' pins, since the kit has no LVS deck | sign-off, r13 |
| SLVT | none in any netlist or database | 0 in every netlist and database, the ECO's included | `scripts/count_slvt.py`, r13 |
| Power | workload window | 56.2 mW, 21.7 mW of it in the macros | sign-off, r13 |
| Static IR drop | at most 3% per rail | 1.15% (8.06 mV) on VDD, 0.75% on VSS | sign-off, r13 |
| Idle power | standard cells at most 15% of the workload's | 9.43% (2.589 mW idle against 27.446 mW busy) | `scripts/idle_power.sh`, r13 |
| Hand-off views | pins, ports and port timing agree with the database, func and shift modes | pass: LEF pins as the database's, the four models' pins as the netlist's, both SDC files plain SDC, setup and hold within 0.01 ps of flat timing of their mode (0.0022 ps at worst), clock to output and the shift models' `scan_en`-to-`scan_out` arcs within 2 ps (1.76 and 0.33 ps at worst); the nine bad views fail | `scripts/check_views.py` and `tests/views/bad_views.py`, r21 |
| Bench coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, r13 and CI |
| Mutants | 26 of 30 overall, 14 of 20 in control | 100% overall, 90% in control | sign-off mutants, r13 |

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
  bump feed points match the power grid, `make platform-test`, which shows the SLVT-free
  set-up script failing on its bad inputs and passing on the installed kit, and
  `make router-markers-test`, the finish stage's parser of the router's checker reports, its
  tile-edge test, its splice of rerouted wires, the checker's own session and the held route's
  session, on good and bad inputs, `make antenna-guard-test`, the route and finish stages'
  antenna guard on a clean report and on reports with a finding or without counts, and
  `make ttl-frozen-test`, which shows the generator of
  release 1.3's frozen table and its staleness check failing on bad input;
- `make ttl-bench`: the same sign-off groups on release 1.3's patched copy
  (`signoff run signoff/terryn_spp_ttl.toml --only lock,design,bench,coverage,mutants`).

`make place` builds the placed database; `make scan`, `make cts`, `make route`, `make eco` and
`make finish` continue to the final database and GDS, and `make scan-shift` shifts a pattern
through every chain. `make views` writes the hand-off views to `build/views`: the abstract LEF,
Liberty timing models of the func and of the shift mode for the slow and the fast corner, the
netlist, the SPEF (one set of extraction rules serves both corners), the GDS and the func and
shift SDC, both resolved by `write_sdc` so that they read without the sign-off installation
(*Terryn-SPP integration*, section Hand-off views, says which mode each view covers).
`make views-check` reads them as chip integration will, both modes against flat timing, and
`make views-check-faults` shows that check failing on bad views.

`make signoff` rebuilds everything from a clean checkout to the GDS and the views, and then runs
`scripts/signoff_all.sh`: the whole `signoff run signoff/terryn_spp.toml` and, beside it, the
project's own checks on the final netlist and database (scan shift, four-state reset simulation,
SLVT count of every netlist and database, the ECO's included, floorplan and utilization, the
views check and its bad views, idle power against the sustained workload). It also builds
release 1.3's ECO and runs that level's sign-off (`eco/ttl/signoff_all.sh`), which stops in the
ECO's repair stage today (run r20, section Release 1.3), so `make signoff` fails there. Release
1.2 alone is `make finish scan-shift-cut pictures views` followed by `scripts/signoff_all.sh`,
as run r21 ran it. On this 15-core
machine release 1.2 has taken three to six hours from an empty build folder: about three hours in r12,
3 h 25 min in r14, 352 minutes in a clean clone on another machine of the same kind, and in r21
159 minutes to the final database and pictures, 5 for the views and 46 for the
sign-off with the own checks. In r12 it
took about 25 minutes to the
clock tree, 95 in the route stage (73 of them in the detailed router, which peaks at 38 GB), 4 in
the ECO stage, 16 for the finish stage, the GDS and the views, and 25 for the sign-off run
(14 minutes) with the own checks beside it; r13 repeated its stages up to the ECO database, took
about 15 minutes for its finish stage, GDS and views, and 25 for the sign-off with the own checks.
The finish stage runs the router's checker over the die, each time in a session of its own, lists
its markers in `build/flow/reports/finish.*.markers.rpt`, and routes the nets of the markers
inside the checker's tiles again with every other net's wires held (`FINISH_REROUTE_ROUNDS`,
2 by default; `FINISH_REROUTE_FORM=whole` gives them to the detailed router over the whole
database instead, which did not complete on this design in r12). `ECO_REROUTE=1 make eco`
allows rerouting ECO rounds, which have not completed either (r08). The held route's session
uses OpenROAD's own Python (`openroad -python`) with its `odb` module.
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
| `tests/cases/` | generated test cases; `tests/reset_x/` the four-state reset simulation; `tests/faults/` bad inputs for the flow checks; `tests/scan_shift/` and `tests/idle_power/` the netlist simulations' tops and fault cases; `tests/views/` bad hand-off views; `tests/setup_platform/` bad kits for the set-up script; `tests/router_markers/` good and bad reports of the router's checker; `tests/ttl_compare/` a widened field and an edited netlist that stop the register comparison |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages: floorplan, power grid, placement, scan, clock tree, routing, ECO, finish and views |
| `scripts/` | platform set-up, SLVT count, floorplan check, views check, clock and hold-buffer reports, integration figures, reset, scan-shift and idle-power simulations, bump feed points, pictures, the whole sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
| `eco/ttl/` | release 1.3: the RTL, model and bench patches, the register list, the netlist comparison, the patch derivation and the ECO stages |

## Open items

- The whole-die checker (`drt::check_drc`) reports 1,147 markers on r13's final database, all
  within 0.05 um of its tile edges, which sign-off leaves out (its routing check found 0); the
  finish stage lists them and leaves them alone.
- The held reroute of the finish stage has routed one net of this design (r13); it has not been
  seen on more.
- The release flow's held route (`flow/held_route.py` and the splice in
  `flow/router_markers.tcl`) drops the held nets' router patches and cannot carry a net's
  non-default rule (found in r17 and r18 on the release 1.3 ECO, design review T10). Release
  1.2's one held net had neither problem (sign-off's routing check found 0), and the release
  flow is left as it is; the ECO uses its own form (`eco/ttl/held_route.py`, `eco/ttl/held.tcl`).
- Setup is met by margin, LVT swaps and one later capture clock, not structurally: the worst
  setup path is still the checksum mask of edit stage 9 into `u_csum.u_partial_p10` (64 of the
  100 worst endpoints at the cts stage in r07, r09 and r12, whose cts database r13 repeats; the worst one's launch clock arrives
  78 ps after its capture clock at SS).
- Hold buffers: 7,030 in r10 to r13 against 12,854 in r06, 45% fewer, short of half.
- No sign-off mode times a path that starts at `scan_en`, since the func mode holds it at 0 and
  the shift mode at 1. The flow's shift session times and repairs its tree with a 0 ps budget,
  and the shift hand-off views give the chip its setup and hold.
- Synthesized size is 68,697 cells against the planned 50,000 (design review P2).
- Mutant survivors: one comparison in the edit control (`region_high[3]` stuck at 1) that can
  change no output, since the constant it is compared with has that bit set, and two delay-line
  clock-gate enables that change only tap data, which the specification leaves unspecified
  while a tap is not valid. Sign-off's proof did not settle any of the three.
- The four-state reset simulation runs on RTL that Yosys has flattened into plain Verilog,
  because Icarus 13 cannot compile some of the SystemVerilog directly. The idle-power check
  simulates in Verilator for the same reason.
- Sign-off's lock check compares the limits with a lock folder beside the checkout. The clean
  clones of r07 to r13 had none, so it read N/A there. `signoff lock` in the working checkout
  passed at 5e67c49, at 22513dd and at 8606e85 (no locked file missing or changed), and r21's
  clone had the lock folder beside it, where the lock check passed.

## Release 1.2

Release 1.2 is the commit that carries this section. Its design, routed database and sign-off
configuration are those of run r13 (flow at 8606e85). Its hand-off views and two flow checks
are those of run r21 (flow at e0aea6b; commits after it change only the documents and the
records): the views gained Liberty models and a resolved SDC of the shift mode, and the route and
finish stages now stop on an antenna finding. r21 rebuilt the routed database of r13 from an
empty build folder with the same figures. In r13, `make signoff SIGNOFF_ARGS=--record` in a
fresh clone from an empty build folder gave `SIGNOFF PASS` (27 passed, none failed, no pending
row), and every own check passed on the final netlist and database; `signoff run
signoff/terryn_spp.toml --release` on the same clone and database, with an output folder of its
own, then gave `SIGNOFF PASS`: 28 passed, the record check among them (22 figures within their
band of `runs/signoff.csv`); lock, frozen, antenna, rebuilt, levels and faults were not
applicable. In r21 the sign-off gave `SIGNOFF PASS` with 28 passed (lock among them) and every own check
passing, and `--release` on its clone and database gave `SIGNOFF PASS` with 29 passed, the
record check 22 of 22. In r22 the sign-off ran again on r21's clone and database at 1883967 and
gave `SIGNOFF PASS`, 29 passed, every figure as r21's. The block is **signed off** at its targets; the items under Open items are not
sign-off checks.

The hand-off views (`make views`: GDS, abstract LEF, Liberty models of the func and of the shift
mode at SS and FF, netlist, SPEF, func and shift SDC) come from r21's final database.
None of them is committed. Releases 1.0 and 1.1
went out from the databases of r11 and r12, whose figures r13 repeats but for the wire of
`net22083` and its one M2 corner-spacing marker, and were not signed off. The records are
`runs/r13_held_reroute.rst`, `runs/r21_views_antenna.rst` and `runs/runs.rst`.

## Release 1.3

Release 1.3 adds the TTL rule of RFC 8300 ("Network Service Header (NSH)", section 2.2): a
forwarded packet leaves with its TTL decremented, an incoming 0 becomes 63, a packet that arrives
with TTL 1 is an exception to port 255, and the UDP-over-IPv6 and GRE checksums count the TTL
step (*Terryn-SPP interface*, sections Exceptions and Edit). Release 1.2 stays as it is and
`make signoff` still rebuilds it; the change is a set of patches in `eco/ttl` that make applies
to a copy, and an ECO on release 1.2's final database, with its own sign-off level
(`signoff/terryn_spp_ttl.toml`, whose locked limits equal release 1.2's).

**Release 1.3 is not signed off and not released.** Its first sign-off (run r19) failed, and
the change is being built again with the fixes that it showed. Its sign-off configuration reads
release 1.2's shift constraints, so its timing sign-off, pending with the rest, is to time every
`scan_out` in the shift mode as release 1.2's does. The figures below come from runs
r15 to r19 at 374c799 to 8ed562d (`runs/r15_ttl_patch.rst`, `runs/r17_ttl_eco.rst`,
`runs/r18_ttl_finish.rst`, `runs/r19_ttl_signoff.rst`):

- The patched RTL, model, cases and bench pass `make ttl-bench` (lock, design, bench, coverage
  and mutants of `terryn_spp_ttl`), with latency 14 and 500 packets per 1,000 cycles.
- `make ttl-compare` passes: 224 changed and 32 new registers, each listed with its reason,
  every other register with its name, clock gate and next-state function; `make
  ttl-compare-test` shows it stopping on a widened field.
- The patch was 799 new cells (32 registers) on 808 nets of the release, with 430 released gates
  left without loads (r15 to r19). With the derivation's biased words (design review T12) it is
  808 new cells on 802 release nets, with 454 gates left without loads and 1,743 nets touched
  (run r20's patch stage, at 73b34d3). The change's goals in `signoff/terryn_spp_ttl.toml`
  follow from that count: cells moved 0, added at most 1,074, removed at most 454, resized at
  most 200, nets rerouted at most 3,486.
- The `[frozen]` table (`signoff/terryn_spp_ttl.frozen.toml`, generated from the patch stage's
  cell report) keeps ports, pins, pin order, outline, placement and the clock tree of release
  1.2's final database, with the 430 removed gates and the 32 new registers as exceptions.
  `signoff run --only frozen` passed with it on r17's patch database (cells moved 0,
  removed 430).
- r17: the new cells spread over 5 um bins (at most five a bin), and the held route's three
  rounds left 90, 1 and 0 router markers over 3,366 nets. The repair added 157 buffers (setup
  from -1,165 ps to +3.57 ps estimated); the held route of its nets, in rounds of the last
  markers' nets and their neighbours, left 7, 5 and 0 markers. On extracted wires setup read
  -61.6 ps, and 63 RVT-to-LVT swaps took it to +3.52 ps with hold +5.13 ps at FF (flow figures,
  not sign-off's).
- The finish stage then found 80,007 checker markers: the repair stage had written a database
  whose wires its own extraction had changed. With the extraction in a session of its own
  (9c9b7cc) the repair and swap repeated their figures, and the checker found 2,782 markers,
  1,329 at its tile edges (1,147 on release 1.2) and 1,453 inside them, mostly corner-spacing
  and end-of-line markers against held wires, which the held route's own router had not counted
  (design review T10, open). The finish stage was stopped there.
- r18 (`runs/r18_ttl_finish.rst`, at 04ceffe to dff8e97): the held route dropped the held nets'
  router patches; the ECO's own held route (`eco/ttl/held_route.py`) keeps them, and the
  finish stage's rounds are judged by the checker. Round 0 routed the 1,751 nets of the 1,453
  inside markers again: 990 remain inside the tiles, 933 of them corner spacing between a
  routed and a held net, which the scratch router does not count against held wires (T10,
  still open). End-of-line keep-out markers against held wires fell from 1,130 to 15. The
  finish stage's later rounds did not converge (round 1 at 904 scratch markers in its tenth
  pass).
- r19 (`runs/r19_ttl_signoff.rst`, at 8ed562d with the finish stage cut to one round): the
  change's first sign-off, `SIGNOFF FAIL`, 18 checks passed (frozen among them: no cell moved).
  It found two faults of the patch: equivalence and RTL comparison showed 18 registers with
  another next state, two from scan links taken at a hold buffer that also drove the anchor's
  functional load (T11) and 16 checksum-term bits that the derivation's even-bias words had
  matched to wrong release nets (T12), so gate-level simulation failed and power and IR could not
  run. The finish stage's reroute of 56 clock nets and of signal nets took setup to -14.19 ps
  and hold to -6.32 ps (T13); 75 pins read over the slew limit (T14); nets rerouted 4,729
  against 3,462. Routing (1,036 corner-spacing markers against held wires and others), DRC's
  corner-to-corner rules and 23 LVS shorts are T10, which three attempts have not closed: the
  checker and the scratch router do not judge corner spacing against held (special) wires, and
  a held route with the held nets as FIXED regular wiring counted 5,002 markers of its own
  after one pass. Own checks on the ECO: scan shift, reset, SLVT count, floorplan, views and bad
  views passed; idle power failed with the workload.
- r20 (`runs/r20_ttl_rebuild.rst`), stopped in the repair stage: the change built again from its patch stage
  with the fixes of T11 to T14 (dee1a23, 73b34d3, 8dd45ff). The patch stage's scan-link check
  passed; the route stage needed four held-route rounds (108, 31, 1 and 0 markers, now up to
  five); the repair added 224 cells for setup +3.68 ps and hold +8.02 ps at FF on estimated
  wires, but its held route's rounds left 35, 14, 63, 1, 75 and 24 markers, not converging, and
  the stage stopped after the sixth. Its swap, finish, close and sign-off have not run. A closing run from a
  clean checkout and `--release` wait for it; `signoff/pending` holds the change's routing,
  DRC and LVS rows (T10), from r19.
