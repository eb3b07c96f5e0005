R18: SRAM reads of words that read as zero
==========================================

The own SRAM enable check (``make check-sram-enable``, R09) counted every
read that the read path takes as used. Of those, 105,397 fetched a word that
the rotation then zeroed whole, because the lane had not received the half
that holds the pair. We ran the check again on the RTL of commit 4d757d0 over
its ten bench runs to see where these reads come from::

    +test=workload           44544 writes   44544 reads (0 masked)    0 without access, 0 cut by a reset, 8 slices, bench passed
    +test=slice_rate        327680 writes  327680 reads (0 masked)    0 without access, 0 cut by a reset, 8 slices, bench passed
    +test=config             20324 writes   41709 reads (21385 masked)    0 without access, 0 cut by a reset, 8 slices, bench passed
    +test=random +seed=1     37369 writes   70175 reads (33694 masked)    0 without access, 0 cut by a reset, 8 slices, bench passed
    all runs                535891 writes  631409 reads (105397 masked)    0 without access, 20 cut by a reset, 0 enables while the bank clock was stopped

Cause
-----

The zeroed reads are not in the full-load workload: its 44,544 reads are all
of full groups, and so are the 327,680 of the rate runs. They come from the
runs that flush, evict and change the mask (``idle``, ``reset``, ``config``,
``errors`` and the two random runs). Short records are not the cause either,
because pairs at or above ``ceil(D/2)`` are never read. The cause is a choice
of the read sequencer. It reads every lane below the group's size for every
pair, as the beat count of a group requires, and enables the SRAM of a lane
whether or not the lane received the half holding that pair.

A testbench monitor bound into the reader (not committed) sorted the
105,408 zeroed lane reads that it saw at the issue (11 more than the check,
which leaves out reads cut by a reset). Every one was in a partial group.
83,064 were in groups of the default size of 32 lanes by 16 dwords, which a
flush closes after a few records and which still launch as 64 beats. 93,990
were of lanes that received nothing, 11,418 of lanes that received the other
half only, and 1,452 were on a group's first beat.

Specification and change
------------------------

The plan now states that an SRAM is never enabled for a read whose word
reads as zero whole (Write path and bank mapping, and Read sequencer,
transposed read and output buffer). The interface is unchanged, since the
launch data is the same.

The sequencer already works out the dword mask (``keep``) at the issue, one
cycle before the SRAM access, from its own registers or from the head's
received mask for a first beat. It now also gives the scheduler
``read_used``, the banks of the lanes that keep a dword. The bank decision
still takes every live lane (``read_banks``), so it does not wait for the
mask, and only the chip enable and bank gate registers load
``read_banks & read_used``. The path from the SRAMs through the rotation and
zeroing to the output buffer is unchanged, and the zeroing stays. The change
is in commit 20212ad, with its row in ``freeze.rst``.

We first tried registering the next beat's lanes in the sequencer, which
would also have freed those banks for writes. Synthesis gave it 300 more
cells, and we kept the version above (18,119 cells against 18,171).

The floorplan script sized the core from the netlist, and the new netlist came
out one site wider (126.576 um against 126.522 um), which would have moved
every pin. The core is now given to the script at its frozen size (commit
f98e768), and the floorplan it writes is the same as before. The own check now
also fails on a read of a word that reads as zero (commit 3c9304b). On the RTL
of 4d757d0 it fails with 252 such reads in the idle run and 21,385 in the
config run.

Results
-------

The flow was run again from synthesis (``make final-slice views-slice``, 4.5
minutes), then ``make equiv-slice`` and the whole sign-off
(``signoff run signoff/rgu_slice.toml -j 4 --out build/signoff/rgu_slice``).

Its last line and the checks that bear on the change::

    PASS  slack        36 of 36 items passed, 695 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  bench        14 of 14 items passed, 1700 s
    PASS  power        3 of 3 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rgu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make equiv-slice`` gave ``Verdict: EQUIVALENT (exit 0)`` for the placed
netlist against the RTL, and the own check passed::

    all runs                535891 writes  526012 reads (0 zeroed)    0 without access, 9 cut by a reset, 0 enables while the bank clock was stopped
    PASS sram_enable: every SRAM enable is a write or a read whose word the read path uses

The earlier figures are those of R17 (commit e2c8c39, the same layout as
R14), but for power, which was measured again on that layout with
``--only power`` at commit 4d757d0.

=================================== ====================== ======================
Figure                              Before                 After (f98e768)
=================================== ====================== ======================
SRAM reads, ten bench runs          631,409                526,012
of them zeroed whole                105,397                0
SRAM reads, full-load workload      44,544                 44,544
setup slack, SS, func               +53.6 ps               +56.7 ps
hold slack, FF, func                +14.5 ps               +13.8 ps
power on the workload               62.371 mW              62.059 mW
of it in the SRAMs                  48.342 mW              48.257 mW
static IR drop                      0.46%                  0.49%
synthesized cells                   18,163                 18,111
placed cells                        24,501                 23,966
die                                 126.522 x 139.86 um    126.522 x 139.86 um
mutants, all / control              29/30, 17/20           29/30, 17/20
=================================== ====================== ======================

Sign-off's power does not show the change, because the full-load workload
that it runs has no zeroed reads. Of the 0.3 mW that it lost, 0.18 mW is in
the new layout's clock tree and most of the rest in its cells. The plan charges an SRAM 3.0 mW for one access
per cycle, about 2.7 pJ an access. By that figure the first random run
(33,694 zeroed reads in 20,530 cycles) saves about 4.9 mW over the unit. The
mutant survivors are the four of R14 (5, 90, 97 and 101).

Not checked
-----------

* The top was not rebuilt on the new views, and its ``levels`` check was not
  run again. The die is unchanged and ``flow/slice/pins.tcl`` places the pins
  from the die and the port names, but the new LEF was not compared pin by pin
  with the old one, which the flow overwrote.
* The unit's own power check (``check-power-loads``) and the own checks other
  than the SRAM enable check were not run again. The saving above is an
  estimate from the plan's charge per access, not a measurement.
* The bench cannot tell a missing suppression from a working one, since the
  launch data is the same. A ``read_used`` stuck at one is caught only by the
  own SRAM enable check, which fails on the old reader in exactly that way.
* ``runs/signoff.csv`` was not renewed, because the figures stayed within the
  ``record`` check's margins.
* The whole sign-off took 44 minutes on four jobs.
