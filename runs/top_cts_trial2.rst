R13: second trial of the top's clock tree
=========================================

The second trial (``make cts-top`` only, no routing, commit c080428) found the real cause of
R11: even marked inclusive, the strip fences kept every clock buffer out of
the strips, so the hand-placed strip buffers were pushed up to 160 um into
the channels and margins, and the trees zigzagged between strip and channel
(251,000 um of clock wire, register slews up to 490 ps). The tree hook now
removes the fences once placement is done, and builds a balanced trunk along
the middle of each strip (BUFx16f at the centre and quarters, BUFx12f below,
eight taps of about 70 um) whose tap nets go to the tree builder. The
producer ports' data gates are copied for every 40 um stretch of their
registers, and the delay chains in front of the registers end in a BUFx16f.

===== ======================================= ================= ======= ======================== ============
Run   Change                                  Top registers     Mean    Setup / hold WNS after   Hold buffers
                                              (ps, SS)                  repair (ps)
===== ======================================= ================= ======= ======================== ============
R11   first trial                             472 to 1,390      960     -605 / -618              10,731 (cap)
1     strip trunks, fences inclusive          488 to 1,820      1,167   -685 / -836              10,529 (cap)
2     fences removed                          534 to 928        754     -412 / -208              10,899 (cap)
3     shorter register chain, channel chain   474 to 751        580     -187 / -90               10,845 (cap)
4     producer gates split                    476 to 575        554     -90 / +3                 7,858
5     BUFx16f chain ends (kept)               446 to 544        526     -61 / +10                6,888
===== ======================================= ================= ======= ======================== ============

The target is the slices' flops, about 541 ps (the slice pins at 272 ps plus
the slice's 269 ps). The slice pins stay at 271.8 to 272.4 ps. A rerun of
run 5 gave the same DEF checksum. The one setup miss left after repair
(-60.9 ps) is the unit gate's enable register, clocked at about 554 ps,
into the gate's enable pin, which sees the clock at about 72 ps; that flop
should be clocked from early on the chain. Routing was not run on this tree.
