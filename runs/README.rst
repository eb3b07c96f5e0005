Runs
====

One row per run that decided something. Timing is at SS (setup) and FF
(hold) in the func mode, in ps; overflow is global-route overflow in tracks;
DRC counts router violations; area is standard cells, taps and SRAMs. A dash
means the stage did not give the figure. Records of single runs stand beside
this table.

==== ========== ======= ================ ========= ========= ======== ======== ===== ============== ==========================
Run  Level      Commit  Stage reached    WNS       TNS       Hold     Overflow DRC   Area (um2)     Record
==== ========== ======= ================ ========= ========= ======== ======== ===== ============== ==========================
R01  slice      6dd11d0 rate model       --        --        --       --       --    --             ``model_rates.rst``
R02  slice      7a79a04 placement        +112      0         -4       1 edge   --    9,428          ``slice_place.rst``
R03  unit       1513e9d bench            --        --        --       --       --    --             ``bench.rst``
R04  unit       4a04c6a bench            --        --        --       --       --    --             ``bench.rst``
R05  slice      3d76b2b mutants          --        --        --       --       --    --             ``bench.rst``
R06  top        d4e062b placement        -954      -1,582 ns --       224      --    --             ``top_place.rst``
R07  slice      ac391c1 sign-off, timing +76       0         +14      0        0     9,744          ``slice_layout.rst``
                        and layout
R08  top        bc52d33 placement        -20.8     -20.8     -15      461      --    --             ``top_place2.rst``
R09  both       2cd91d3 own checks       --        --        --       --       --    --             ``own_checks.rst``
R10  slice      b8bc60e whole sign-off,  +76       0         +14      0        0     9,744          ``slice_signoff.rst``
                        SIGNOFF PASS
R11  top        bc52d33 detailed route,  -705      -851 ns   -658     2,197    1,197 --             ``top_route_trial.rst``
                        not closed
R12  both       f760cab CI, clean clone  --        --        --       --       --    --             ``ci_trial.rst``
R13  top        c080428 clock tree       -61       --        +10      --       --    --             ``top_cts_trial2.rst``
R14  slice      1a5467d whole sign-off,  +53.6     0         +14.5    6        0     9,708          ``slice_signoff2.rst``
                        SIGNOFF PASS
R15  top        3dee987 whole sign-off,  +18.6     0         +8.5     1,704    0     150,383        ``top_layout.rst``
                        SIGNOFF FAIL
R16  both       3dee987 own checks       -33.8     -0.13 ns  +9.5     --       --    --             ``own_checks2.rst``
                        (flat, SS)
R17  slice      e2c8c39 whole sign-off,  +53.6     0         +14.5    --       0     9,708          ``slice_signoff2.rst``
                        again
R18  slice      f98e768 whole sign-off,  +56.7     0         +13.8    --       0     9,655          ``slice_sram_reads.rst``
                        SIGNOFF PASS
R19  both       b5fb0d9 bench, mutants,  --        --        --       --       --    --             ``bench3.rst``
                        coverage, CI
R20  top        9c4829f slack and        +29.8     0         +10.5    2,096    0     150,560        ``top_rc.rst``
                        electrical, PASS
R21  both       6553754 own checks on    +18.6     0         +2.7     --       --    --             ``flat_timing.rst``
                        sign-off's SPEF
R22  top        a081185 views read back  --        --        --       --       --    --             ``views.rst``
R23  top        56b854a detailed route,  +12.9     0         +10.9    633      0     150,765        ``top_power.rst``
                        slack, clocks
R24  both       b5f3f76 make signoff     +30.2     0         +11.3    54       0     150,410        ``release.rst``
                        from a clean
                        checkout; slice
                        SIGNOFF PASS,
                        top FAIL (ir,
                        record)
R25  top        9fcc29b whole sign-off   +30.2     0         +11.3    --       0     150,410        ``release.rst``
                        of R24's layout
                        with --record,
                        SIGNOFF PASS
R26  both       c187f0b make signoff     +30.2     0         +11.3    54       0     150,410        ``release.rst``
                        from a clean
                        checkout, the
                        release run;
                        SIGNOFF PASS at
                        both levels
R27  top        bfb9b96 hold trial a:    +34.6     0         +9.9     20       --    --             ``top_hold_trial.rst``
                        shared clock in
                        the south strip;
                        slack, clocks,
                        electrical PASS
R28  top        b4aa868 hold trial b:    +32.3     0         +5.1     20       --    --             ``top_hold_trial.rst``
                        and ECO hold to
                        its margin only;
                        3,502 hold
                        buffers
R29  top        61d05bf both trial       --        --        --       54       --    --             ``top_hold_trial.rst``
                        changes off:
                        R26's final DEF
                        again
R30  top        549d5a5 ECO, trial       +21.2     0         +5.3     20       0     --             ``top_recovery.rst``
                        switches on:
                        R28's layout
                        again
R31  top        trial   ECO; slack,      +27.9     0         +4.3     46       0     --             ``top_recovery.rst``
                        clocks and
                        electrical
                        PASS; delay
                        cells, 1,731
                        hold cells
R32  top        trial   ECO; launch      +26.4     0         +5.8     19       0     --             ``top_recovery.rst``
                        select in
                        halves, mutants
                        PASS
R33  top        e3be203 clock tree;      +22.5     0         +10.1    --       --    --             ``top_recovery.rst``
                        chains along
                        the tree
R34  top        bbe957b ECO; 3,324       +35.5     0         +7.9     20       0     --             ``top_recovery.rst``
                        hold cells, the
                        slices' clock
                        spurs moved
R35  top        3e24caf whole sign-off,  +54.0     0         +6.7     16       0     149,801        ``top_recovery.rst``
                        own checks;
                        1,220 hold cells
R36  both       365e9b9 make signoff,    --        --        --       16       --    --             ``release.rst``
                        slice SIGNOFF
                        PASS; stopped in
                        the top's
                        sign-off (record
                        of 1.0)
R37  top        365e9b9 --record of the  +54.0     0         +6.7     --       --    149,801        ``release.rst``
                        top's figures on
                        R36's build
R38  both       c76d7c5 make signoff     +54.0     0         +6.7     16       0     149,801        ``release.rst``
                        from a clean
                        checkout, first
                        release run of
                        1.1; views FAIL
R39  top        a3806d8 ECO and final    +53.4     0         +6.7     16       0     149,802        ``views.rst``
                        again on R38's
                        routed database,
                        output nets
                        split; views
                        PASS
R40  both       6421798 make signoff     +53.4     0         +6.7     16       0     149,802        ``release.rst``
                        from a clean
                        checkout, the
                        1.1 release run;
                        views PASS
R41  both       df9045f make signoff     --        --        --       16       --    149,802        ``eco.rst``
                        from a clean
                        checkout: both
                        layouts equal
                        R40's; stopped
                        at the lock
R42  ECO        6c0a74c ECO trials on    +38.8     0         +6.7     --       0     149,814        ``eco.rst``
                        R40's layout,
                        sign-off timing
                        of the fourth
R43  all        eb7b172 make signoff     --        --        --       --       --    --             ``release.rst``
                        from a clean
                        checkout,
                        stopped: no
                        record rows for
                        the ECO level
R44  ECO        6c0a74c sign-off of the  +38.8     0         +6.7     --       0     149,814        ``eco.rst``
                        ECO on R40's
                        layout, without
                        drc and lvs;
                        figures recorded
R45  all        4ad0f25 make signoff     +38.8     0         +6.7     16       0     149,814        ``release.rst``
                        from a clean
                        checkout, the
                        1.2 release run:
                        slice and 1.1
                        PASS, ECO level
                        failed record
                        alone; views
                        PASS
R46  slice      b282c9e sign-off with    +58.3     0         +12.8    6        0     9,877          ``spares.rst``
                to      spares; three
                93b744a clocks tried for
                        the spare flops,
                        the last PASS
R46  top        b282c9e sign-off with    +66.8     0         +6.1     12       0     149,960        ``spares.rst``
                to      spares, without
                93b744a drc; placement
                        stopped first on
                        spares under M3
                        straps
R47  all        f3504c7 make signoff     +66.8     0         +6.1     12       0     149,960        ``release.rst``
                        from a clean
                        checkout, the
                        1.3 release run:
                        both levels
                        PASS, release
                        bars PASS, own
                        checks PASS;
                        views compare
                        failed on 43
                        moved test pins
R48  both       e7e2afd make signoff     +66.8     0         +6.1     12       0     149,960        ``producer_fix.rst``
                        from a clean
                        clone: release
                        1.3 rebuilt,
                        both PASS
R49  slice      e034a76 whole sign-off,  +41.8     0         +13.4    --       0     --             ``producer_fix.rst``
                        FAIL (ir 0.61%,
                        record)
R50  slice      0e62281 ir, drc, lvs,    +48.6     0         +12.5    --       0     --             ``producer_fix.rst``
                        routing, slack
R51  top        0e62281 slack, clock     +32.9     0         +6.5     15       --    --             ``producer_fix.rst``
                        check FAIL
                        (skew 106.7)
R52  top        0e62281 slack, clock     +52.1     0         +6.6     10       --    --             ``producer_fix.rst``
                        check FAIL
                        (skew 103.7),
                        window 62 ps
R53  top        0e62281 global route,    --        --        --       236      --    --             ``producer_fix.rst``
                        stopped
R54  slice      d8e6cf8 whole sign-off,  +48.6     0         +12.5    --       0     --             ``producer_fix.rst``
                        SIGNOFF PASS
R55  all        5f65fef make signoff     +48.7     0         +4.4     16       0     --             ``release.rst``
                        from a clean
                        checkout, the
                        1.4 release
                        run: both
                        levels PASS,
                        slice release
                        bars PASS
R56  all        9bd2adf make signoff     +48.7     0         +4.4     --       0     --             ``release.rst``
                        from a clean
                        checkout: exit
                        2, no 1.3 views
                        to compare;
                        top sign-off
                        stopped by the
                        memory killer,
                        PASS run again
R57  both       d0a72e5 make views-1.3:  +66.8     0         +6.1     --       0     --             ``release.rst``
                        1.3 rebuilt,
                        both PASS,
                        views written
==== ========== ======= ================ ========= ========= ======== ======== ===== ============== ==========================
