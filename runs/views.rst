Hand-off views of the unit, read back
=====================================

``make views`` wrote the views of both levels from the final layouts of R15
(top, layout of commit 3dee987) and R14 (slice), with the scripts of commit
4cf22b6. ``make check-views`` then read the unit's LEF and Liberty views into
a board design (``tests/views``), the way a chip team would, and compared them
with timing of the top's netlist and SPEF from the same views.

The LEF abstract is 563.328 by 375.300 um. It has 562 signal pins on the south
edge and 640 on the north edge, all on M5, and 75 on the west edge on M4. VDD
and VSS are the M9 stripes, and the obstructions cover the block on M1 to M9
(and on the threshold implant layers). The board design links against it in
OpenROAD with no missing master.

Liberty against the netlist
---------------------------

Each port was timed raw in both: the clock edge at ``clk`` with the tree
propagated, no uncertainty, no outside delay and 10 fF on every output. An
output's worst slack gives its clock-to-output, an input's its setup and hold
requirement against the edge at ``clk`` (negative setup means data may arrive
after that edge, because the unit's tree delays its registers). The netlist
session read the top's netlist and SPEF from the views, with the slices by
their Liberty views, since every port is registered in the top. Both apply the
SDC's 5% derates. Worst figure of each group, in ps, and the largest difference
of any port in the group:

====== ======================== =================== ======== ======== ================================
Corner Ports                    Figure              Liberty  Netlist  Largest difference
====== ======================== =================== ======== ======== ================================
SS     producer inputs          setup               -93.4    -102.4   9.0 (``prd0_valid``)
SS     producer inputs          hold                418.7    418.7    5.1 (``prd0_kind``)
SS     launch inputs            setup / hold        -104.2   -104.4   0.2 (``lch0_ready``)
                                                    365.8    365.7
SS     reset and scan inputs    setup / hold        -208.9   -208.7   0.2 (``rst_n``)
                                                    403.5    403.3
SS     producer outputs         clock-to-output     718.8    717.9    1.0 (``prd1_ready``)
                                max / min           615.3    615.7
SS     launch outputs           clock-to-output max 1,127.8  873.2    257.6 (``lch0_first``)
SS     launch outputs           clock-to-output min 589.7    590.1    1.0 (``lch1_data[167]``)
SS     reset and scan outputs   clock-to-output     843.7    843.1    1.2 (``scan_out[33]``)
                                max / min           589.4    589.8
TT     producer inputs          setup / hold        -114.5   -117.6   3.1 (``prd0_valid``)
                                                    331.5    331.5
TT     launch outputs           clock-to-output max 792.9    674.0    143.1 (``lch0_first``)
TT     every other group        all                                   1.0 at most
FF     producer inputs          setup / hold        -111.5   -113.2   2.0 (``prd1_valid``)
                                                    287.4    287.3
FF     launch outputs           clock-to-output max 622.3    562.8    93.3 (``lch0_first``)
FF     every other group        all                                   1.0 at most
====== ======================== =================== ======== ======== ================================

Apart from two ports the Liberty views agree with the netlist within 1.2 ps on
every output and within 0.2 ps on every input but the producer ports. The
producer inputs differ by up to 9.0 ps at SS (3.1 at TT, 2.0 at FF), the view
being the more pessimistic on setup. The check's tolerance is 5 ps, so it
fails on these and on the two ports below.

``lch0_first`` and ``lch0_last`` carry a second clock-to-output arc in every
Liberty view that no path of the netlist has: 1,045 to 1,329 ps at SS for
``lch0_first``, where the netlist's worst path (``out_valid`` of launch port 0
through the output AND gate) takes 873.2 ps, and the layout tool's own session
on the final database 870.3 ps. The views overstate these two outputs by 257.6
and 245.5 ps at SS, 143.1 and 131.9 at TT and 93.3 and 80.4 at FF. The cause
was not found and the miss is open. The same ports of launch port 1 agree
within 1 ps.

The layout tool writes the clock-to-output arcs without the SDC's derates and
the setup and hold arcs with them. The board therefore derates the view's cell
delays by 5% and leaves its checks alone, so that the table compares like with
like. Without that derate the outputs came out 5% apart (up to 39.6 ps at SS).

Budgets on the board
--------------------

``tests/views/rgu_board.sdc`` clocks the outside registers with a virtual clock
whose latency is the unit's mean clock arrival at its own registers, from the
netlist session: 483.2 ps at SS, 382.1 at TT and 324.4 at FF. The unit's clock
is propagated, because an ideal clock takes the view's clock tree path off its
setup and hold arcs. Inputs are driven by ``BUFx2_ASAP7_75t_L``, outputs carry
10 fF, and the budgets are 410 ps in and 455 ps out with 30 and 8 ps
uncertainty.

====== ================================== =================================== ====================================
Corner Worst setup                        Worst setup without ``lch0_first``  Worst hold
                                          and ``lch0_last``
====== ================================== =================================== ====================================
SS     -220.6 ps (``lch0_first``)         +33.1 ps (``lch0_data[104]``),      +96.8 ps (``scan_in[12]``)
                                          inputs +72.2 (``prd0_valid``)
TT     +13.1 ps (``lch0_first``)          +132.0 ps (``lch0_data[53]``)       +55.6 ps (``scan_out[33]``)
FF     +126.0 ps (``lch0_first``)         +185.2 ps (``lch0_data[53]``)       +31.7 ps (``scan_out[33]``)
====== ================================== =================================== ====================================

The second column comes from the same board session listing its four worst
paths. The budgets are met on the board by every port but the two with the
false arc.
Sign-off of R15 found the outputs at +74.2 ps at SS. Its mean clock arrival is
511.6 ps, 28.4 ps later than that of the views' own extraction, which counts no
via resistance, and the views' setup margin is smaller by about that much.

Not checked
-----------

The check failed on a bad input: with the slice's LEF in place of the unit's
it stops at "no MACRO rgu with a SIZE". The Liberty views were not compared
with sign-off's SPEF, only with the views' own extraction, and the shift mode
has SDC files but no Liberty view. The GDS view is the final GDS as copied, and
the SDC and SPEF views were read back only by the netlist session (SS, TT and
FF, every loaded driver annotated). The cause of the false arc on the two
launch outputs is open.
