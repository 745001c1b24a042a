Release 1.3 finish stage with the checker's rounds, r18
========================================================

Run r18 takes the change from r17's swap database (kept under the build folder; the patch,
route, repair and swap stages' content stamps agree, so make reran none of them) into the finish
stage: ``make ttl-finish`` in the working checkout, 12 threads for the ECO stages. It tries the
fix of design review T10 and is not finished: this record gives what ran up to the commit that
carries it.

Cause taken from r17
--------------------

r17's finish stage found 1,453 checker markers inside the checker's tiles where the held route's
own router had counted none (design review T10). The held route makes each held net's wire a
set of fixed boxes from the wire's path iterator. A count over r17's swap database showed that
the iterator gives a wire's segments and vias only: on the first 3,000 nets that carry router
patches (6,939 patches; 55,805 nets carry them), each net's iterator shapes equal its segments
plus its vias. The scratch router therefore did not see the held nets' patches.

Changes
-------

- 04ceffe: the ECO has a held route of its own (``eco/ttl/held_route.py``; ``eco/ttl/held.tcl``
  points the release's procedures at it) that adds each held net's patches as fixed boxes, each
  at the last point of its path plus its four offsets on the decoder's layer. Of the 6,939
  patches above, all but 18 so placed touch a segment or via of their net on their layer; the
  one of the 18 that was looked at adjoins another patch. The finish stage uses it, for up to
  four checker-judged rounds before the fill. The route and repair stages keep the release's
  held route and their r17 results.
- 770d8bc: the first attempt stopped after its 58-minute held route of 1,751 nets, on the first
  clock net in the set::

    FLOW ERROR: router markers: build/ttl/flow/finish.routed.reroute0.held.wires line 223391: a rule without a path, or unknown: rule <dbTechLayerRule:1463>

  The writer printed the decoder's layer rule object, which has no name; it now writes the
  name of the non-default rule (``CTS_NDR_146`` for that net).
- dff8e97: the second attempt stopped at the splice of the same session's wires::

    Error: finish.tcl, 20 Wrong number or type of arguments for overloaded function 'dbWireEncoder_newPath'.

  The release's splice passes the whole non-default rule where the encoder takes the rule of
  one layer; the ECO's splice now gives ``getLayerRule`` of the path's layer, and stops if the
  rule has none there. A one-net trial spliced ``clknet_0_u_edit_control.u_edit_p10.g_lane[18].gated_clk``
  into the swap database without error. The same commit keeps each held-route session's wires
  beside a key, the SHA-256 of its DEF, net list, script and settings; the third attempt's
  round 0 had the same key as the second's session (its DEF, written again, hashed the same) and
  spliced that session's wires in 6 s.

Finish rounds
-------------

Third attempt, from dff8e97::

  router markers: round 0, 2782 markers, 1329 of them at tile edges; 1453 inside naming 1751 signal nets, checked in 193 s
  router markers: round 0 routed 1751 nets again in 6 s, the router counting 92 markers
  router markers: round 1, 2301 markers, 1311 of them at tile edges; 990 inside naming 1464 signal nets, checked in 165 s

The held route's own router counted 92 markers after 24 passes (16,148 after its first), and
the checker found 990 inside its tiles. Read against round 0's routed set, the 990 are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Between a held and a routed net
     - Between two routed nets
   * - Corner spacing
     - 933
     - 0
   * - Short
     - 24
     - 1
   * - End-of-line keep-out
     - 15
     - 0
   * - Metal spacing
     - 13
     - 0
   * - Other (end-of-line spacing, cut spacing table)
     - 4
     - 0

End-of-line keep-out markers fell from 1,130 (r17, before round 0) to 15 against held wires:
that part of T10 was the patches. Corner spacing between a routed wire and a held one was not:
the scratch router still does not count it against the held (special) wires, and only one
marker lies between two nets that it routed. Round 1 routes the 1,464 nets that the 990 name,
held partners among them, and was running when this record was written: its scratch router
counted 962 markers at the start of its 10th pass, 36 minutes in.

Figures
-------

No final database of the change exists yet, so cells, nets rerouted, timing, chains and idle
power are those of r17 (``runs/r17_ttl_eco.rst``). The minutes: the checker 152 to 193 s a
round; the held route of 1,751 nets 51 to 58 minutes at 12 threads, peak about 22 GB.

Not run
-------

The finish stage past round 1, fill, GDS, views, the change's sign-off, ``--release`` and the
closing run. The clean clone for the closing run (``make cts`` at 867a68b, with the lock folder
beside it) has its release stages up to the clock tree built and waits for the ECO.
