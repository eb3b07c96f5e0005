R09: the project's own checks
=============================

The checks of ``scripts/checks.mk`` were run with the scripts of commit
2cd91d3. The working tree moved while they ran, so the runs mix states, as
the last column says. Each check was first seen to fail on a bad input (a
layout without a tree, all cells SLVT, SRAMs removed from the floorplan, every
flop on the root clock, one bank always enabled, the idle window pointed at
the workload, one scan input tied low, the reset pin cut).

=================== ============ ============================================ =================================
Check               Limit        Result                                       Inputs
=================== ============ ============================================ =================================
clock insertion     595 ps       slice alone 271 to 307 ps, skew 36 ps; unit  slice final layout; top after a
and skew            100 ps       FAIL: 2,053 ps, skew 1,455 ps                trial tree (R11)
SLVT share          25%          slice 4.2%, top 21.3%, unit 8.2%             slice final, top after the tree
utilization         54 +- 2%     53.87% at the start of placement             slice placement
gated flops         90%          slice 99.97%, top 99.02%, unit 99.81%        slice final, top after the tree
SRAM enables        0 unused     0 of 593,860 enabled cycles without access   RTL of commit 931b36f, ten runs
idle / full         15%          slice 0.5%, top 3.7%, unit 2.4%              bench of 931b36f, slice final,
                                                                              top placed, TT, SRAMs left out
partial / full      40%          slice 18.5%, top 32.2%, unit FAIL 44.5%      as above
scan shift          every chain  slice 4 chains of 1,489 to 1,490; unit 36    slice final, top after the tree
                                 chains, 59,072 flops
four-state reset    no unknown   slice and unit PASS (after lchN_first and    synthesized netlists of commit
                                 lchN_last were qualified by valid)           de5f298
=================== ============ ============================================ =================================

The unit misses partial-load power because a lightly loaded slice costs
nearly as much as a busy one: at partial load each slice gets about 1/16 beat
per cycle and still takes 2.6 to 2.7 mW, against 3.6 mW for the slices that
the workload keeps busy. The slice gate is open whenever the slice is
enabled, and the slot gates stay open for every open group, which at partial
load is most of the time. The unit's clock tree was measured on the first
trial tree of the top, which was not built to its budget. Both are open.

The SRAM enable check counts a read as used when the read path takes it;
105,397 of the 344,689 reads are then zeroed because their lane or half was
not received, and a stricter reading would count those as unused.
