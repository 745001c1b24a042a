Shift-mode timing of the scan outputs, r22
==========================================

Each ``scan_out`` is its chain's last flop ANDed with ``scan_en``, and 15 of the 16 last flops
sit behind a clock gate whose SE pin is ``scan_en``. The shift SDC holds ``scan_en`` at 1, and
with the kit's Liberty OpenSTA passes no clock edge through such a gate. The question was
whether sign-off's shift mode then leaves those ``scan_out`` paths, and the skew of their launch
flops, untimed. Run r22 answered it from sign-off's own reports. Nothing in the design, the
constraints or the flow was changed.

What was run
------------

- ``signoff run signoff/terryn_spp.toml`` with an output folder of its own, in r21's clone
  brought forward to 1883967 (the commits after e0aea6b change only documents), on r21's final
  database (``final.odb`` MD5 9634b409fec07135a8a1051e22e46196) with the lock folder beside the
  clone. Sign-off 1.6d, the version of r21.
- A small netlist in OpenSTA with the kit's FF Liberty of the SEQ, INVBUF and SIMPLE RVT
  libraries: a clock gate (``ICGx2_ASAP7_75t_R``) on ``clk``, a free-running scan flop feeding a
  gated one, and an ``AND2x2`` of the gated flop and ``se`` to the output ``so``; 10 ns clock,
  every input and the output at 0 delay.
- A trace of each ``scan_out`` launch flop's clock net in r21's ``final.odb``, up through the
  clock buffers to a clock gate or the port.

The ``when`` conditions of the kit's Liberty were compared with sign-off's copies of it in its
output folder. Nothing else of sign-off was read.

Findings
--------

The small netlist repeats the mechanism in OpenSTA::

  se held at 0:  f2/SI hold +33.84 ps      so: No paths found.
  se held at 1:  f2/SI: No paths found.    so: No paths found.
                 report_disabled_edges: g CLK GCLK constant SE=1
  se free:       f2/SI hold +33.84 ps      so: setup +9948.31 ps

Sign-off's shift mode is not affected. Its copies of the sequential Liberty differ from the
kit's in ten lines a file, the condition ``when : "(ENA) + (!ENA * SE)"`` of the CLK to GCLK arc
of the ten clock-gate cells, which it leaves out. The timing facts of its shift mode list, at
each corner, a setup and a hold slack for every ``scan_out`` and a clock arrival for each of their
16 launch flops; 15 of those flops are clocked through an ``ICGx2_ASAP7_75t_R``, one
(``u_ingress.beat_data[511]``) from the free-running tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_out`` with setup and hold
     - Worst setup (ps)
     - Worst hold (ps)
     - Launch flops' clock arrival (ps)
     - Mean arrival (ps)
   * - SS
     - 16 of 16
     - 6,706.2 (``scan_out[11]``)
     - 135.8 (``scan_out[7]``)
     - 378.6 to 441.9
     - 411.9
   * - TT
     - 16 of 16
     - 6,788.2 (``scan_out[11]``)
     - 93.4 (``scan_out[7]``)
     - 273.4 to 319.5
     - 297.7
   * - FF
     - 16 of 16
     - 6,834.1 (``scan_out[11]``)
     - 67.7 (``scan_out[6]``)
     - 215.4 to 252.3
     - 234.8

Its clocks check counts 1,095 port registers in shift against 1,081 in func, and in shift the
furthest from the mean at every corner is ``u_rewrite.u_data.g_lane[7].lane_q[23]``, the flop
that launches ``scan_out[14]`` behind a clock gate, a port register in shift only::

  port_skew/shift/SS/scan_clk  0.03331 ns (at most 0.5), u_rewrite.u_data.g_lane[7].lane_q[23]$_DFF_P_/CLK
                               at 0.3786, mean 0.4119; 0 of 1095 port registers over
  port_skew/shift/FF/scan_clk  0.019399 ns (at most 0.5), ... at 0.2154, mean 0.2348

So the number of ``scan_out`` ports that sign-off's shift mode times on the final database is 16
of 16 at SS, TT and FF. No mend was made, so the figure after is the same database's. The flow's
own shift session on the finish database, with ``scan_en`` free, read a ``scan_out`` hold slack of
+69.78 ps at FF at worst (``reports/finish.shift.chains.rpt`` of r21), against sign-off's
+67.7 ps with ``scan_en`` held.

Verdict
-------

::

  PASS  clocks       10 of 10 items passed, 826 s
  PASS  slack        33 of 33 items passed, 255 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS terryn_spp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled r21's and ``runs/signoff.csv``. The flow notes (Back end) and the
integration notes (port budgets table, Hand-off views) now say which timer leaves the gated
flops untimed in shift and which times them, and give these figures; design review P15.

Not done
--------

- The flow's shift session still only reports its slacks on the final database; it is not a
  sign-off stand-in, since sign-off times these paths.
- No sign-off mode times a path that starts at ``scan_en``, which the func mode holds at 0 and
  the shift mode at 1. The flow's shift session and the shift hand-off views time it.
- The own checks and the hand-off views were not run again; the database and the flow are
  r21's. Release 1.3's sign-off was not run.
