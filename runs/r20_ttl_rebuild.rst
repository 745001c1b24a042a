Release 1.3 rebuilt from its patch stage, r20 (stopped in repair)
=================================================================

Run r20 builds the change again from its patch stage with the fixes that r19's sign-off showed
(design review T11 to T14): ``make ttl-signoff`` in the working checkout, started at 7a38363
(the patch stage's inputs are those of 73b34d3), and started again at 8dd45ff with five route
rounds (see below), 12 threads for the ECO stages. This
record holds what had run when it was written; the rest of the run follows in the next record.

Patch stage
-----------

::

  patch: 808 cells created (32 registers), 217 registers rewired
  patch: 454 gates without loads removed, 454 nets with them
  patch: 16 chains, lengths 894 895
  patch: the functional loads of 30 anchor flops keep their drivers after the scan links
  patch: 836 new cells legalized, 137961 fill cells restored, 1107 under new cells
  patch: 1743 nets touched

The derivation's biased words (T12) give 808 cells on 802 release nets, against 799 on 808 in
r15 to r19, and 454 released gates left without loads (430 before). The change's goals were set
again from this count before any later stage ran: cells added at most 1,074, removed at most
454, nets rerouted at most 3,486 (``signoff/terryn_spp_ttl.toml``). The frozen table was
written again from this stage's cell report (``make ttl-frozen``). The scan links' check
(T11) passed on the 30 anchors that the 32 new registers took; the chains are 9 of 897 and 7 of
896 flops after the patch, as in r17.

Route stage
-----------

The first start stopped after its third round::

  route: round 1 routed 1743 nets and left 108 markers
  route: round 2 routed 3577 nets and left 31 markers
  route: round 3 routed 3844 nets and left 1 markers
  FLOW ERROR: route: the held route left 1 markers, see the held logs in build/ttl/flow/reports

The last marker was a short on M2 between ``clknet_3_3__leaf_u_edit_control.u_edit_p10.g_lane[13].gated_clk``
and the patch net ``ttl_net_363``, both routed in round 3. r17's smaller patch had needed three
rounds (90, 1 and 0). The stage now allows five; started again, it spliced the kept wires of
rounds 1 to 3 through their keys (about a minute) and routed round 4::

  route: round 4 routed 3845 nets and left 0 markers
  route: held route of 3845 nets left 0 router markers, 1302 s

The first start's three rounds took about 100 minutes (``route.*.held.log``), round 4 about 21.

Repair stage
------------

Setup on the route stage's extracted wires read -1,102.48 ps at SS before the repair (655
electrical violations, the patch's new loads on released nets, as in r17), hold -11.98 ps at FF.
With slew repaired to 12% under the limit (T14) the resizer added 224 cells (r17: 157) and put
two released cells back to their own size: setup +3.68 ps, hold +8.02 ps at FF on estimated
wires, and no flavour swap was needed. Its held route, in the ECO's form now (each round after
the first routes the last round's marker nets and the nets of the cells beside each marker,
with every other net held)::

  repair: round 1 routed 339 nets and left 35 markers
  repair: round 2 routed 726 nets and left 14 markers
  repair: round 3 routed 261 nets and left 63 markers
  repair: round 4 routed 667 nets and left 1 markers
  repair: round 5 routed 79 nets and left 75 markers
  repair: round 6 routed 543 nets and left 24 markers
  FLOW ERROR: repair: the held route left 24 markers, see build/ttl/flow/reports/repair.held.log

The rounds do not converge: the rounds of few nets (261 and 79) left the most markers, those of
many (726 and 667) the fewest. r17's repair had needed three rounds (7, 5 and 0). The stage
allows six and stops if markers remain after the sixth. Rounds took 20, 33, 20, 20 and 13
minutes. A round of few nets holds nearly every neighbour of the markers fixed, and the next
round takes in the held nets that its markers name; the route stage's form, which routes the
whole growing set in every round, went 108, 31, 1, 0 in this run.

The stage stopped after round 6 (30 minutes) with 24 markers, and r20 with it. Not run: the
swap, finish and close stages, the views and the change's sign-off. The next attempt gives the
repair's rounds the route stage's form.
