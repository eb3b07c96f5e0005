R10: whole sign-off of the slice
================================

We ran the whole sign-off command on the routed slice of R07 with the RTL and
bench of commit b8bc60e (``signoff run signoff/rgu_slice.toml -j 6 --record``,
yosys on one thread, 15 minutes). Its last line was::

    SIGNOFF PASS rgu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 92 s
    PASS  crossings    2 of 2 items passed, 124 s
    PASS  macros       7 of 7 items passed, 126 s
    PASS  electrical   13 of 13 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  routing      6 of 6 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  rtl          6 of 6 items passed, 237 s
    PASS  exceptions   3 of 3 items passed, 458 s
    PASS  constrained  19 of 19 items passed, 458 s
    PASS  clocks       10 of 10 items passed, 458 s
    PASS  sdc          20 of 20 items passed, 458 s
    PASS  bench        14 of 14 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  power        3 of 3 items passed, 823 s
    PASS  gatesim      22 of 22 items passed, 829 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The run wrote its figures to ``runs/signoff.csv`` (record is not compared in
the run that writes it). Figures from the report: setup slack +76 ps at SS,
hold slack +14 ps, 26,510 timed endpoints, 62.0 mW on the workload (SRAMs
charged 3.0 mW each by the specification), 18,028 synthesized cells.

What the run notes and leaves out, in its own words where it matters:

* timing and power of the SRAM rest on its typical-only view and on the
  3.0 mW charged per SRAM, so those figures are estimates;
* the DRC deck ran on 37 of the die's 182 windows, and 17,374 markers in 10
  rules that stock blocks break too were not judged;
* the kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted; the SRAMs are black boxes;
* equivalence and the RTL comparison hold ``scan_en`` at 0, and do not
  compare ``scan_out`` (the own scan shift check covers the chains);
* the slice is tested where it stands, through the unit's bench, and power is
  that of ``u_slice_0`` in the workload run;
* two mutants survived: the slice's reset term in its input ready (not visible
  at the unit's ports, because the router sends nothing to a slice in reset)
  and the update enable of a queue entry's bank mask.

The slice's own checks beside sign-off (R09) pass: SLVT 4.2%, utilization at
the start of placement 53.9%, 99.97% of flops behind a gate, no SRAM enabled
without an access in the ten bench runs, idle and partial power 0.5% and 18.5%
of full load, the shift through its four chains, and the four-state reset
check. The slice's ``rd_first`` and ``rd_last`` are unknown while ``rd_valid``
is low after reset; that check counts them but does not fail on them, since
the top reads them only with ``rd_valid``.
