Shift-mode hand-off views and the antenna guard, r21 (release 1.2 rebuilt)
==========================================================================

Release 1.2 built again from an empty build folder, on a machine that had been replaced, with two
changes to its flow: the hand-off views now carry the shift mode, and the route and finish stages
judge their antenna reports. In a fresh clone of 78b3a3b (RTL c419d0e), ``make finish
scan-shift-cut pictures`` ran from an empty build folder; the clone was brought forward to
e0aea6b while the route stage ran (the commits in between change only the views, their check,
release 1.3's view rules and the documents, none of them an input of the route, ECO or finish
stage), and then ``make views`` and ``SIGNOFF_ARGS=--record scripts/signoff_all.sh`` ran in
it. These are the release 1.2 half of ``make signoff``; its release 1.3 half was not run, since
that ECO does not yet pass its repair stage (run r20). The lock folder stood beside the clone.

.. image:: r21_layout.png
   :width: 300

The picture is ``make pictures`` on the final database, scaled to 600 pixels.

Verdict
-------

``scripts/signoff_all.sh`` ended::

  PASS  routing      7 of 7 items passed, 934 s
  SIGNOFF PASS terryn_spp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

with the lock check among the 28 passed. ``--record`` wrote the 20 figures to
``runs/signoff.csv``, and the file came out byte for byte as committed from r13: setup
+4.337 ps at SS, hold +4.445 ps at FF, 869,220 um of wire, 56.192 mW, 68,689 synthesized cells.
Every own check passed (``build/signoff/own/own_summary.txt``): scan shift through all 16
chains (894 to 895 flops), the four-state reset simulation, SLVT count (0 in every netlist and
database, 227,315 instances in ``final.odb``), floorplan (core 175.28 x 262.98 um, aspect 1.500,
47.78%), views, bad views and idle power (standard cells 27.446 mW busy, 2.589 mW idle, ratio
9.43%).

``signoff run signoff/terryn_spp.toml --release --out`` a folder of its own, on the same clone
and database after the run, ended::

  PASS  drc          3 of 3 items passed, 885 s
  PASS  routing      7 of 7 items passed, 896 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS terryn_spp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What the two changes did to the layout
--------------------------------------

Neither change was meant to alter the routed database, and the stages repeated r12 and r13:

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r12 and r13
   * - route
     - 869,218 um of wire, 867,277 vias, 0 router markers
     - the same (r12)
   * - finish, checker before fill
     - 1,148 markers, 1,147 at tile edges, 1 inside (M2 corner spacing on ``net22083``); that
       net routed again in 41 s; then 1,147, all at tile edges
     - the same (r13)
   * - finish, checker with fill
     - 1,147, all at tile edges
     - the same (r13)
   * - finish timing (flow)
     - setup +4.34 ps at SS, hold +4.45 ps at FF, 7,030 hold buffers
     - the same (r13)

MD5 of the databases, for a later rebuild to compare with: ``route.odb``
0f4abf5fbc99e34b5b3d1af7c3c5110b, ``eco.odb`` d29a83a675907be194cb5b3c4630f56a,
``final.odb`` 9634b409fec07135a8a1051e22e46196 (r12 and r13 recorded no MD5 value).

Antenna guard
-------------

``repair_antennas`` on this kit prints only ``GRT-0246`` (no diode cell) and no count
(``reports/route.antenna_repair.rpt``). ``check_antennas`` on the global route after it
(``reports/route.antenna_global.rpt``) and in the finish stage (``reports/finish.antenna.rpt``)
each reported 0 net and 0 pin violations, and the guard passed both (``antenna guard: ...: 0 net
and 0 pin violations`` in the route and finish logs). ``make antenna-guard-test`` stops the
guard on a net finding, a pin finding, a report without counts, a repeated count and a missing
report; with the guard changed to accept a finding, the test failed.

Hand-off views
--------------

``make views`` took 5 minutes for its four sessions (func and shift, SS and FF, one a session).
The shift models give every ``scan_out`` a clock-to-output arc and a combinational arc from
``scan_en``, and ``scan_en`` setup and hold arcs; ``test_mode`` has none (held at 1). Both SDC
files are ``write_sdc`` output: 549 ``set_driving_cell``, 554 ``set_load``, 1,091 (func) and
1,093 (shift) ``set_input_delay`` and 1,108 ``set_output_delay`` statements, each port budget a
number against a ``-reference_pin``, and no ``source``.

``scripts/check_views.py`` (own check ``views``) passed, 13,168 figures compared. Worst
mismatch of each kind, model less flat:

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - +0.00025 ps
     - -0.00019 ps
     - -0.00218 ps (``scan_en``)
     - +0.00185 ps (``scan_en``)
   * - hold
     - -0.00013 ps
     - +0.00007 ps
     - +0.00011 ps
     - +0.00007 ps
   * - clock to output
     - -1.763 ps (``out_data[319]``)
     - -1.546 ps (``out_data[318]``)
     - -1.763 ps (``out_data[319]``)
     - -1.546 ps (``out_data[318]``)
   * - combinational from ``scan_en``
     - none (held at 0)
     - none (held at 0)
     - -0.322 ps (``scan_out[1]``)
     - -0.328 ps (``scan_out[1]``)

Limits: 0.01 ps for setup and hold, 2 ps for clock to output and combinational arcs.

``tests/views/bad_views.py`` (own check ``views_faults``) passed: the check failed on each of
the nine bad view sets with the expected line. The two new ones:

- ``func_model_as_shift``, the func model at SS handed over as the shift model at SS (renamed),
  which is what release 1.2's views gave a shift-mode run: 70 mismatches, the first
  ``shift slow: scan_out[0] clock_to_output rise only in the flat run``. For each of the 16
  ``scan_out`` pins the clock-to-output and the arc from ``scan_en`` were in flat timing only
  (64 lines), ``scan_en``'s setup and hold likewise (4), and ``rst_n``'s setup differed by
  -9.5 and -25.2 ps, since with ``test_mode`` high ``rst_n`` also feeds the register behind the
  synchronizer.
- ``unresolved_shift_sdc``, the shift SDC as committed: ``terryn_spp_shift.sdc:26: source is
  not an SDC command, so the file does not read without the tool that defines it``, and the
  same for the ``set outside [at_mean_arrival scan_clk]`` line; timing was not compared.

The seven earlier cases failed as before (a LEF pin moved to another edge, an unreadable pin
shape, a dropped Liberty pin, an empty table, a missing SPEF, a broken database, a setup figure
shifted by 2 ps).

Run times
---------

From an empty build folder to the final database, GDS and pictures: 159 minutes (23:46 to
02:26). ``make views``: 5 minutes. The sign-off run: 934 s, with the own checks beside it and
after it: 46 minutes in all (02:31 to 03:17), the last 19 of them the idle-power simulation.
The ``--release`` run: 16 minutes.
