R16: the project's own checks on the routed unit
================================================

The checks of ``scripts/checks.mk`` ran on the final layouts: the slice of R14
and the top of R15 (layout of commit 3dee987), with the RTL of 99f042a. The
power check's first run took its top netlist from the layout just before
(commit ad0b990, differing in the clock tree's north chain and the ECO; unit
37.0% and top 41.4% at partial load), and was run again on 3dee987; the table
gives the second. The SLVT, gated-flop, SRAM, scan and reset checks were also
run again on 3dee987.

=================== ============ ================================================== ===========
Check               Limit        Result                                             Verdict
=================== ============ ================================================== ===========
clock insertion     595 ps       unit sinks 436.7 to 516.6 ps (slice flops 455.4    PASS
and skew            100 ps       to 492.6, top registers 436.7 to 516.6), skew
                                 79.8 ps, at SS
flat timing         0 ps         SS func setup -33.8 ps on 8 launch-mux ends;       FAIL
                                 hold at SS +34.9, TT +22.2, FF +9.5 ps; TT setup
                                 +151.0 ps; shift mode met everywhere
SLVT share          25%          slice 1.1%, top 4.9%, unit 2.0%                    PASS
utilization         54 +- 2%     53.88% at the start of the slice's placement       PASS
gated flops         90%          slice 99.85%, top 99.00%, unit 99.81%              PASS
SRAM enables        0 unused     every enable a write or a read the read path       PASS
                                 takes
idle / full         15%          slice 1.7%, top 7.0%, unit 6.5%                    PASS
partial / full      40%          slice 9.7%, top 41.5%, unit 37.1%                  FAIL (top)
scan shift          every chain  slice 4 chains, 5,960 flops; unit 36 chains,       PASS
                                 59,089 flops
four-state reset    no unknown   slice and unit control outputs known after         PASS
                                 reset
=================== ============ ================================================== ===========

The partial-load power fell from 44.5% (R09) to 37.1% of full load for the
unit once the slice gate followed activity as well as ``slice_en``: a slice
that gets one beat in 16 cycles now takes 1.43 mW of standard-cell power
against 2.6 mW before. The check judges each level as well as the unit, and the
top's own cells stay at 41.5% at partial load, because one producer port at
half rate keeps the unit gate open nearly all the time. That level is listed
as open; the specification's limit is met by the unit.

The flat timing check reads the top's parasitics from the layout tool's own
extraction, in which the launch muxes of the north strip miss setup by up to
33.8 ps at SS. Sign-off, which extracts the layout itself and times the slices
by their Liberty views, met every path of the same layout (R15). The two
extractions differ on these long wires; the miss is listed as open.

The clock check's top figures come from the layout tool's SPEF of the top:
OpenROAD's extraction of the top's DEF left the clock trunk's wires out and put
the slice pins at 114.9 ps instead of about 200 ps.
