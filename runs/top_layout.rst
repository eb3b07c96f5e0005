R15: the top routed, repaired and run through sign-off
=========================================================

The top was taken from placement to GDS several times in this run, each time
with ``make final-top`` on four threads (placement, tree, routing, ECO and the
merge of the eight slices take about 15 minutes). The table gives each trial's
change and what it showed; timing is the flow's own, on extracted wires, at SS
for setup and FF for hold.

===== ==================================================== ================================ ==========================================
Trial Change                                               Result                           Cause and next step
===== ==================================================== ================================ ==========================================
1     routing on the R13 tree                              0 router violations; setup       first routed top; repair needed
                                                           -48.7 ps, hold +25 ps (SS)
2     ECO with repair and legalization as for the slice    13,342 nets rerouted; setup      legalization moved neighbours, whose
                                                           -67 before, -280 ps after        wires detoured in the north strip
3     repair at global routing                             28,092 buffers; global routing   design repair against estimated wires
                                                           stopped on congestion            
4     noise cures off in placement, tree and ECO           setup -253 ps, TNS -56.9 ns      the cures sharpen long wires over the
                                                           before the ECO                   slices, which timing needs
5     noise cures off in the ECO only, unchanged cells     64 buffers, 4,816 hold buffers;  sign-off: 125 slews over, hold -0.6 ps,
      locked                                               setup +15.3, hold +2.6 ps        six ports without buffer, IR drop 39%
6     M8 and M9 in bundles of four 2 um stripes, port      setup +5.3, hold +4.3 ps         sign-off: 233 slews over on scan_en
      buffers, north reset on the free clock                                                 nets, hold -10.8 ps on a port path
7     scan enable slews unheld in repair, 15 ps of hold    11,883 hold buffers; setup       hold margin on every end costs setup
      margin, port buffers kept                            -83.8 ps after the ECO
8     5 ps of hold, 20 ps on port and slice-pin ends, two  setup -44.1 ps, hold +12.1 ps    sign-off: slack PASS, 9 slews over
      ECO rounds                                           (flow); sign-off slack PASS
9     repair area price 20 and high effort                 setup +19.9 ps, hold +12.4 ps    slews still read higher in sign-off
10    slew margin 25% in the ECO                           setup -4.1 ps; sign-off slack    sign-off: 20 slews over (second
                                                           PASS                             round's new buffers); skew 101.9 ps
11    free clock's north trunk behind two buffers, three   setup -34.1 ps, hold +9.5 ps     the layout signed off below
      ECO rounds                                           (flow), 19 slew misses
12    gated north trunk and small stretches behind chains  setup -66.0 ps (flow), 34 slew   taken back
      (for sign-off's port skew)                           misses
===== ==================================================== ================================ ==========================================

The layout of trial 11 (commit 3dee987) is the one recorded; the same
commit's flow, rebuilt from the committed files with trial 12 taken back,
gave the same ECO figures and overflow. Its figures from the flow:

============================================ ==============================
Synthesized cells of the top                 30,674 (sign-off's count)
Design area, with the slices                 150,625 um2 (73% of the core)
Global-route overflow                        1,704 tracks on 1,629 edges
Router violations, after routing and ECO     0 and 0
ECO, three rounds                            563 buffers, 5,546 hold buffers,
                                             58 boundary hold buffers
Setup / hold after the ECO (flow's reading)  -34.1 / +9.5 ps, 19 limit misses
============================================ ==============================

Sign-off
--------

The whole run, ``signoff run signoff/rgu.toml -j 8 --record`` with yosys on one
thread, started on this layout with the feed points of commit 3dee987, which
named four stripes a bundle where the grid holds two. It took 75 minutes, most
of it in drc (434 windows). Its check lines, with the failing items::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  parasitics   3 of 3 items passed, 289 s
    FAIL  electrical   7 of 13 items passed, 289 s
            fail slew/func/SS: 10 pins over; worst load_slew124043/A 0.4494 ns (at most 0.32), u_launch/_14278_/B1 0.3444 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst load_slew124043/A 0.4145 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst load_slew124043/A 0.396 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst load_slew124043/A 0.4494 ns (at most 0.32), u_launch/_14278_/B1 0.3444 ns (at most 0.32)
            fail slew/shift/TT: 1 pins over; worst load_slew124043/A 0.4145 ns (at most 0.32)
            fail slew/shift/FF: 1 pins over; worst load_slew124043/A 0.396 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 296 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  crossings    2 of 2 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 402 s
    PASS  bench        14 of 14 items passed, 432 s
    PASS  rtl          6 of 6 items passed, 489 s
    PASS  macros       7 of 7 items passed, 555 s
    PASS  power        3 of 3 items passed, 772 s
    ERROR ir           0 of 2 items passed, 777 s
            error drop/VDD: power.sources: ['M9', 26.0, 12.64] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 37.2, 62.64] lies on no wire of VSS
    PASS  lvs          7 of 7 items passed, 940 s
    PASS  routing      6 of 6 items passed, 1223 s
    PASS  exceptions   3 of 3 items passed, 1227 s
    FAIL  clocks       8 of 10 items passed, 1228 s
            fail port_skew/func/SS/core_clk: 0.075648 ns (at most 0.04545), u_clock_reset/south_copy_rst_n$_DFF_P_/CLK at 0.436, mean 0.5116; 164 of 1865 
            fail port_skew/func/TT/core_clk: 0.055275 ns (at most 0.04545), u_clock_reset/south_copy_rst_n$_DFF_P_/CLK at 0.3514, mean 0.4066; 8 of 1865 p
    PASS  constrained  19 of 19 items passed, 1228 s
    PASS  sdc          20 of 20 items passed, 1229 s
    PASS  gatesim      22 of 22 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  drc          3 of 3 items passed, 3928 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rgu_slice: build/signoff/rgu_slice_R14/report.json says PASS, but changed since: rtl/rgu_clock_reset.sv
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rgu (not signed off): 25 passed; failed: ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

From its report: setup slack +18.6 ps and hold slack +8.5 ps over every corner
and mode, 53,154 timed ends, clock latency 512 ps at SS, 539 mW on the
workload with each slice at its own run's 62.4 mW, no router or drc violation,
coverage 100% of lines and branches, mutants 27 of 30 and 17 of 20. ``levels``
failed because the slice's last whole run (R14) predates a change of
``rtl/rgu_clock_reset.sv``, which the slice's bench reads; the slice was run
again for that (R17).

The drop analysis then ran alone with the feed points that the grid holds
(commit 79cc6f8, ``--only ir``)::

    FAIL  ir           0 of 2 items passed, 858 s
            fail drop/VDD: 16.875 % (at most 1.8), 118 mV at u_slice_2 (350.973, 110.517)
            fail drop/VSS: 5.3059 % (at most 1.8), 37.1 mV at u_slice_1 (212.733, 110.133)

The first drop analysis, with one 1.6 um stripe of each supply beside each
bump line, read 39.1% on VDD; two 2 um stripes bring it to 16.9%. The worst
points are in the middle of the slices, where the current reaches the slices'
M6 pins over M7 straps of 0.544 um (0.4 ohm a square) from M8 bundles 50 um
apart; the top's grid needs more metal there, and the item stays open.

The slews left are on nets behind the launch registers in the north strip,
where the layout tool's extraction reads them up to 25% below sign-off's, so
the flow's ECO, which repairs to 25% below the limit in its own reading, still
leaves ten. The port registers' skew comes from the tree: the west reset
registers and the north strip's launch registers reach 436 to 460 ps against a
mean of 512 ps for the port registers. A trial that put both behind chains
(trial 12) cost setup and was taken back.
