Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates on cells and nets, 10% on the typical-only
macros, 30 ps of setup and 8 ps of hold uncertainty, scan flops in place and
ideal clocks, after global and detailed placement with placement parasitics,
or with the built tree where the stage says so. The clock-tree and global-route
rows give the flow's own figures after repair, whose margin is 10 ps. Hold before
the clock tree is for information only. Cells are standard cells
without taps and macros. Utilization counts cells, taps and macros over the
core. Routing, overflow and DRC columns stay empty until a level is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - p1
     - ``grf_partition``
     - ``cb624fc``
     - placed
     - -289.3
     - -435.0
     - +5.3
     - not routed
     - not routed
     - 43,591
     - 63.0%
   * - p2
     - ``grf_partition``
     - ``7867eed``
     - placed
     - -100.2
     - -6.2
     - +6.4
     - not routed
     - not routed
     - 34,623
     - 58.4%
   * - p3
     - ``grf_partition``
     - ``1747c65``
     - placed
     - +5.1
     - 0.0
     - -4.1
     - not routed
     - not routed
     - 32,547
     - 57.8%
   * - p3
     - ``grf_partition`` (shift)
     - ``1747c65``
     - placed
     - +6441.5
     - 0.0
     - -4.1
     - not routed
     - not routed
     - 32,547
     - 57.8%
   * - t8
     - ``bergamot_grf`` (func)
     - ``7867eed``
     - placed
     - -212.9
     - -119.8
     - +0.8
     - not routed
     - not routed
     - 14,342
     - not measured
   * - t8
     - ``bergamot_grf`` (shift)
     - ``7867eed``
     - placed
     - +2840.9
     - 0.0
     - +0.8
     - not routed
     - not routed
     - 14,342
     - not measured
   * - t9
     - ``bergamot_grf`` (func)
     - ``2a88675``
     - placed
     - -79.9
     - -0.21
     - -3.5
     - not routed
     - not routed
     - 14,499
     - not measured
   * - t9
     - ``bergamot_grf`` (shift)
     - ``2a88675``
     - placed
     - +2821.8
     - 0.0
     - -3.5
     - not routed
     - not routed
     - 14,499
     - not measured
   * - t10
     - ``bergamot_grf`` (func)
     - ``659163a``
     - placed
     - -23.9
     - -0.04
     - -3.3
     - not routed
     - not routed
     - 14,500
     - not measured
   * - t10
     - ``bergamot_grf`` (shift)
     - ``659163a``
     - placed
     - +2821.5
     - 0.0
     - -3.3
     - not routed
     - not routed
     - 14,500
     - not measured
   * - p4
     - ``grf_partition``
     - ``f7a6b8e``
     - clock tree
     - -71.5
     - -0.27
     - +10.0
     - not routed
     - not routed
     - 32,726 placed
     - 52.6%
   * - p5
     - ``grf_partition``
     - ``6c8c950``
     - global route
     - +10.1
     - 0.0
     - +10.0
     - 29,247
     - not routed
     - not measured
     - not measured
   * - p6
     - ``grf_partition`` (trial)
     - ``6c8c950``
     - global route
     - +10.4
     - 0.0
     - +10.0
     - 9,202
     - not routed
     - not measured
     - not measured
   * - p7
     - ``grf_partition`` (trial)
     - ``6c8c950``
     - global route
     - +10.3
     - 0.0
     - +10.0
     - 5,495
     - not routed
     - not measured
     - not measured
   * - p8
     - ``grf_partition``
     - ``019fecd``
     - global route
     - +11.0
     - 0.0
     - +10.0
     - 5,266
     - not routed
     - not measured
     - not measured
   * - t11
     - ``bergamot_grf`` (func)
     - before ``4eb0a29``
     - placed
     - -108.0
     - -0.21
     - +3.7
     - not routed
     - not routed
     - not measured
     - not measured
   * - t12
     - ``bergamot_grf`` (func)
     - ``4eb0a29``
     - placed
     - -120.5
     - -0.31
     - +5.9
     - not routed
     - not routed
     - not measured
     - not measured
   * - t13
     - ``bergamot_grf`` (func)
     - ``019fecd``
     - placed
     - +30.7
     - 0.0
     - +4.8
     - not routed
     - not routed
     - not measured
     - not measured
   * - p8
     - ``grf_partition``
     - ``198cb33``
     - global route, no repair
     - -1121.3
     - not measured
     - not measured
     - 606
     - 27,088 after the first pass
     - not measured
     - not measured
   * - t13
     - ``bergamot_grf`` (func)
     - ``198cb33``
     - routed
     - -137.3
     - -2.87
     - -98.0
     - 822
     - 0
     - 18,223
     - not measured
   * - p9
     - ``grf_partition``
     - ``5efb412``
     - global route, stopped in hold repair
     - -163.8
     - -3.30
     - -214
     - 654
     - not routed
     - not measured
     - 52.6% placed
   * - p10
     - ``grf_partition``
     - ``5efb412``
     - routed, whole sign-off (base)
     - -43.6
     - -1.48
     - -4.1
     - 566
     - 0
     - 39,941
     - 55.0%
   * - p10
     - ``grf_partition`` (repair stage tried)
     - ``a36ddf4``
     - routed again, sign-off stopped
     - -695.8
     - -17.42
     - -17.5
     - 619
     - 0
     - not measured
     - not measured
   * - p10
     - ``grf_partition`` (eco)
     - ``132aded``
     - routed, whole sign-off
     - -42.4
     - -1.39
     - -4.1
     - 566
     - 0
     - 39,941
     - 55.0%
   * - t14
     - ``bergamot_grf``
     - ``5efb412``
     - tree, on p9's views
     - -462.8
     - -102.1
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - t15
     - ``bergamot_grf``
     - ``5efb412``
     - global route, on p10's tree views
     - -141.7
     - -14.30
     - +10.0
     - 828
     - not routed
     - not measured
     - not measured
   * - t16
     - ``bergamot_grf``
     - ``b9a7516``
     - routed, on p10's tree views
     - -12.5
     - -0.13
     - +10.0
     - 827
     - 0
     - 17,434
     - not measured
   * - t17
     - ``bergamot_grf``
     - ``66fa2f5``
     - global route, stopped in hold repair
     - -25.7
     - -0.10
     - -150.6
     - not measured
     - not routed
     - not measured
     - not measured
   * - t18
     - ``bergamot_grf``
     - ``07fe4e7``
     - routed, whole sign-off
     - -137.6
     - -0.46
     - -42.3
     - 1,444
     - 2
     - 19,637
     - not measured
   * - t19
     - ``bergamot_grf``
     - ``07fe4e7`` with no delay stage
     - tree, trial
     - -149.6
     - -0.29
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - p11
     - ``grf_partition``
     - ``67c3a7f``
     - placed (issue per thread, 233 x 172 um)
     - -0.3
     - -0.0003
     - +18.4
     - not routed
     - not routed
     - not measured
     - 52.0%
   * - p11
     - ``grf_partition``
     - ``67c3a7f``
     - tree, before repair
     - -158.3
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - p12
     - ``grf_partition``
     - ``13707df``
     - placed
     - +29.7
     - 0
     - +18.9
     - not routed
     - not routed
     - not measured
     - 51.8%
   * - p12
     - ``grf_partition``
     - ``d210291``
     - tree, hold repaired
     - -42.9
     - -8.57
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - t20
     - ``bergamot_grf``
     - ``dccdc65``
     - placed on p11's placed views (486 x 386 um)
     - +23.1
     - 0
     - +11.6
     - not routed
     - not routed
     - not measured
     - not measured
   * - p12
     - ``grf_partition``
     - ``d210291``
     - global route, repair stopped at -339.4 ps
     - -437.2
     - -112.78
     - not measured
     - 209 edges
     - not routed
     - not measured
     - not measured
   * - p13
     - ``grf_partition``
     - ``5901203``
     - placed (write-data registers at their multiplexers)
     - +25.9
     - 0
     - +19.0
     - not routed
     - not routed
     - not measured
     - 51.9%
   * - p13
     - ``grf_partition``
     - ``5901203``
     - tree, hold repaired
     - -45.0
     - -16.58
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - p13
     - ``grf_partition``
     - ``5901203``
     - global route, before repair (repair stopped at -123.8 ps)
     - -169.2
     - -89.07
     - not measured
     - 227 edges
     - not routed
     - not measured
     - not measured
   * - p14
     - ``grf_partition``
     - ``a83292b``
     - placed (platform wire estimate), stopped
     - +34.8
     - 0
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - p15
     - ``grf_partition``
     - ``5ad2f54``
     - placed (M2 wire estimate)
     - +9.2
     - 0
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - p15
     - ``grf_partition``
     - ``5ad2f54``
     - tree, hold repaired
     - -40.2
     - -16.00
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - p15
     - ``grf_partition``
     - ``5ad2f54``
     - global route, repair stopped at -172.5 ps
     - -223.4
     - -196.29
     - not measured
     - 372 edges
     - not routed
     - not measured
     - not measured
   * - p16
     - ``grf_partition``
     - ``4be31ad``
     - global route on p15's tree, stopped at -50.7 ps
     - -96.1
     - -47.48
     - not measured
     - 63 edges
     - not routed
     - not measured
     - not measured
   * - p16b
     - ``grf_partition``
     - ``b412a61``
     - global route, setup repair capped
     - -64.0
     - -21.78
     - -18.7
     - 63 edges
     - not routed
     - not measured
     - not measured
   * - t21
     - ``bergamot_grf``
     - ``5ad2f54``
     - placed on p15's tree views
     - -49.4
     - -0.10
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - t21
     - ``bergamot_grf``
     - ``4be31ad``
     - tree, hold repaired
     - -114.4
     - -0.51
     - +1.5
     - not routed
     - not routed
     - not measured
     - not measured
   * - t21
     - ``bergamot_grf``
     - ``4be31ad``
     - global route
     - -27.6
     - not measured
     - +0.8
     - 2,008 edges
     - not routed
     - not measured
     - not measured
   * - p16b
     - ``grf_partition``
     - ``b412a61``
     - routed, whole sign-off run on the base database
     - -113.8
     - -69.55
     - -33.3 (FF)
     - 63 edges
     - 1 (M3 spacing)
     - 58,345
     - not measured
   * - t22
     - ``bergamot_grf``
     - ``289528b``
     - placed on p16b's routed views
     - +1.3
     - 0
     - not measured
     - not routed
     - not routed
     - not measured
     - not measured
   * - t22
     - ``bergamot_grf``
     - ``289528b``
     - tree, hold repaired
     - -47.5
     - -0.10
     - +8.5
     - not routed
     - not routed
     - not measured
     - not measured
   * - t22
     - ``bergamot_grf``
     - ``289528b``
     - global route
     - -54.7
     - -0.07
     - -12.4
     - not measured
     - not routed
     - not measured
     - not measured
   * - t22
     - ``bergamot_grf``
     - ``aa1d85d``
     - routed after 64 passes (5 threads), flow's final report
     - not timed
     - not timed
     - not timed
     - not measured
     - 19 (16 shorts)
     - not measured
     - not measured
   * - p17
     - ``grf_partition``
     - ``aa1d85d``
     - tree, hold repaired (p16b's placement)
     - -40.2
     - -16.00
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - p17
     - ``grf_partition``
     - ``aa1d85d``
     - global route, SLVT swap and setup repair capped
     - -52.5
     - -15.06
     - -0.7
     - 63 edges
     - not routed
     - not measured
     - not measured
   * - p17
     - ``grf_partition``
     - ``aa1d85d``
     - routed, sign-off on the base database
     - -110.1
     - -63.93
     - -14.4 (FF)
     - 63 edges
     - 0
     - 57,441
     - not measured
   * - p18abc
     - ``grf_partition``
     - ``aa1d85d``
     - placed, ABC's delay-mapping script (trial)
     - -45.5
     - -13.44
     - +13.2
     - not routed
     - not routed
     - 50,256 after synthesis
     - not measured
   * - p17eco
     - ``grf_partition``
     - ``6b19ed3`` without its scan-enable step
     - repair stage on p17, sign-off of slack, clocks and electrical
     - -96.6
     - -52.19
     - -14.9 (FF)
     - 63 edges
     - 0
     - not measured
     - not measured
   * - p19
     - ``grf_partition``
     - ``b47f09f``
     - tree, hold repaired (raised layer capacitance)
     - -39.5
     - -18.8
     - +10.0
     - not routed
     - not routed
     - not measured
     - 53.1% placed
   * - p19
     - ``grf_partition``
     - ``b47f09f``
     - global route, repair stopped after 80 passes
     - -40.1
     - not measured
     - not measured
     - not measured
     - not routed
     - not measured
     - not measured
   * - p20
     - ``grf_partition``
     - ``c3a6836``, RTL ``43d001d``
     - tree, hold repaired
     - -28.7
     - -3.5
     - +10.0
     - not routed
     - not routed
     - 48,490 placed
     - 49.8% placed
   * - p20
     - ``grf_partition``
     - ``c3a6836``
     - global route, repair capped at 150 passes
     - -37.5
     - -0.78
     - -69.7
     - 46 edges
     - not routed
     - not measured
     - not measured
   * - t22b
     - ``bergamot_grf``
     - ``dd2233f``
     - t22 routed again, crossings on M7 (4 threads)
     - -54.7 (global route)
     - -0.07
     - -12.4
     - not measured
     - 2
     - not measured
     - not measured
   * - p21
     - ``grf_partition``
     - ``bacdbe4``
     - global route (p20 repeated)
     - -37.5
     - -0.78
     - -69.7
     - 46 edges
     - not routed
     - not measured
     - not measured
   * - p21
     - ``grf_partition``
     - ``bacdbe4``
     - routed (12 threads), extracted in the repair stage
     - -151.8
     - -4.91
     - -68.4
     - 46 edges
     - 0
     - not measured
     - not measured
   * - p22
     - ``grf_partition``
     - ``37c5db5``
     - global route, nothing held back on M5 and M6
     - +2.2
     - 0
     - +2.3
     - 0
     - not routed
     - not measured
     - not measured
   * - p22
     - ``grf_partition``
     - ``37c5db5``
     - routed (8 threads), extracted in the repair stage
     - +22.3
     - 0
     - -32.6
     - 0
     - 0
     - not measured
     - not measured
   * - p22
     - ``grf_partition``
     - ``915c407``
     - repair stage, its own extraction
     - +28.1
     - 0
     - -8.5
     - 0
     - 0
     - 46,858 before repair
     - not measured
   * - p22
     - ``grf_partition``
     - ``915c407``
     - repair stage, first round, whole sign-off run
     - +28.7
     - 0
     - -8.0
     - 0
     - 0
     - 47,902
     - 50.9%
   * - p22
     - ``grf_partition``
     - ``f784033``
     - repair stage, second round (variant eco2), whole sign-off run
     - +27.8
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 47,962
     - 50.9%
   * - p22kit
     - ``grf_partition``
     - ``f784033``
     - kit update on the first round, raised capacitance, stage report
     - +3.8
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 47,952
     - not measured
   * - p23
     - ``grf_partition``
     - ``0961c28``
     - p22 routed, repair stage round 1, its own extraction
     - +27.8
     - 0
     - -9.3
     - 0
     - 0
     - 46,858 before repair
     - not measured
   * - p23
     - ``grf_partition``
     - ``0372000``
     - repair stage round 3, whole sign-off run (clocks failed on port skew, 51.2 ps)
     - +27.3
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 48,016
     - not measured
   * - p23
     - ``grf_partition``
     - ``5595224``
     - repair stage round 4, whole sign-off run, SIGNOFF PASS
     - +27.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 48,060
     - not measured
   * - t24
     - ``bergamot_grf``
     - ``7fd91b3``
     - tree on p22's routed views, hold repaired
     - +14.0
     - 0
     - +10.0
     - not routed
     - not routed
     - not measured
     - not measured
   * - t24
     - ``bergamot_grf``
     - ``7fd91b3``
     - global route, repair
     - -34.8
     - -0.37
     - +10.0
     - 4,208
     - not routed
     - not measured
     - not measured
   * - t24
     - ``bergamot_grf``
     - ``7fd91b3``
     - routed after 51 passes (4 threads), flow's final report
     - not timed
     - not timed
     - not timed
     - 4,208 edges
     - 2 (M7 shorts)
     - not measured
     - not measured
   * - p23kit
     - ``grf_partition``
     - ``a007129``
     - kit update on the fourth round, raised capacitance, whole sign-off run (``grf_partition_eco``), SIGNOFF PASS
     - +8.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 48,089
     - not measured
   * - t25
     - ``bergamot_grf``
     - ``47e91cb``
     - repair stage on t24's routed database, p23's views, stage report
     - +2.1
     - 0
     - +2.3
     - 0
     - 0
     - 24,827
     - not measured
   * - t25
     - ``bergamot_grf``
     - ``47e91cb``
     - whole sign-off run, SIGNOFF OPEN (slack, clocks, electrical)
     - -108.8
     - -0.63
     - -13.3 (FF, shift)
     - 0
     - 0
     - 25,344
     - not measured
   * - t26
     - ``bergamot_grf``
     - ``07484f4``
     - repair stage with scan inputs at one cycle and repeaters, sign-off timing checks only
     - -54.4
     - -0.15
     - -12.6 (FF, shift)
     - 0
     - 0
     - not measured
     - not measured
   * - t27
     - ``bergamot_grf``
     - ``5e5855d``
     - as t26, with scan-chain heads as port registers and the AXI outputs' hold against clk, sign-off timing checks only
     - -52.7
     - -0.15
     - +3.0 (FF)
     - 0
     - 0
     - not measured
     - not measured

   * - p24
     - ``grf_partition``
     - ``7f6216e``
     - the committed recipe from an empty build folder, four rounds of the repair stage, whole sign-off run, SIGNOFF FAIL (clocks, port skew 66.7 ps)
     - +27.8
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - about 48,100
     - not measured
   * - p24kit
     - ``grf_partition``
     - ``7f6216e``
     - kit update on p24, whole sign-off run (``grf_partition_eco``), SIGNOFF FAIL (clocks, port skew 71.5 ps)
     - +11.4
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - not measured
     - not measured
   * - t28
     - ``bergamot_grf``
     - ``7f6216e``
     - clock tree on p24's base views, spine-head scan ports, paired partition clocks
     - +15.7
     - 0
     - met (3,512 buffers)
     -
     -
     - not measured
     - not measured
   * - t28
     - ``bergamot_grf``
     - ``7f6216e``
     - global route and repair, hold repair stopped (RSZ-0064); detailed route not ended
     - not measured
     - not measured
     - -24.2
     - 3,864
     - 112 (pass 25, unfinished)
     - not measured
     - not measured
   * - p25
     - ``grf_partition``
     - ``c453dfd`` to ``34314e4``
     - empty build folder, repair stage in four rounds with the port registers' window, stage report
     - +30.6
     - 0
     - +4.5
     - 0
     - 0
     - not measured
     - not measured
   * - p25
     - ``grf_partition``
     - ``34314e4``
     - whole sign-off run, 26 passed, FAIL only on the stale pending row for p24's skew (port skew 37.6 ps at SS)
     - +30.6
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - not measured
     - not measured
   * - p25
     - ``grf_partition``
     - ``a1fe59c``
     - whole sign-off run again with that row removed, SIGNOFF PASS (27 passed)
     - +30.6
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - not measured
     - not measured
   * - t29
     - ``bergamot_grf``
     - ``c0d9130``
     - t28 again at five threads on p25's base views: tree, global route (south-strip congestion); detailed route stopped at 222 violations
     - not measured
     - not measured
     - not measured
     - 3,864
     - 222 (stopped after about 70 minutes)
     - not measured
     - not measured
   * - p25kit
     - ``grf_partition``
     - ``d2dfca3``
     - kit update on p25's repair stage, raised capacitance, whole sign-off run (``grf_partition_eco``) with the stale pending row removed, SIGNOFF PASS (28 passed)
     - +11.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 49,120 instances
     - not measured
   * - t30
     - ``bergamot_grf``
     - ``541a29b`` (floorplan only)
     - staging macros facing east at the west end of their quarters, p25's eco views: tree (partitions 54 ps early), global route, stopped in its hold repair
     - -68.2
     - not measured
     - not repaired
     - 1,374
     - not routed
     - not measured
     - not measured
   * - t31
     - ``bergamot_grf``
     - ``541a29b``
     - as t30, with delay stages ahead of the partitions' branch: tree and global route with repair
     - +5.5
     - not measured
     - +10.0 (repair margin met)
     - 1,365
     - see the record
     - not measured
     - not measured
   * - t31
     - ``bergamot_grf``
     - ``c89c64f`` to ``aab76c5``
     - detailed route (one violation), repair stage in three rounds, stage report
     - +39.1
     - 0
     - +7.5
     - 0
     - 0
     - 27,769
     - not measured
   * - t31
     - ``bergamot_grf``
     - ``c5ea94e``
     - whole sign-off run with the stale pending rows removed, SIGNOFF PASS (29 passed)
     - +39.1
     - 0
     - +7.1 (TT, shift)
     - 0
     - 0
     - 27,769
     - not measured
   * - t31kit
     - ``bergamot_grf``
     - ``c5ea94e``
     - kit update on t31, raised capacitance, whole sign-off run (``bergamot_grf_eco``), SIGNOFF FAIL on electrical only (one clock-net pin at 333.8 ps), 29 passed
     - +11.1
     - 0
     - +8.6 (SS)
     - 0
     - 0
     - 27,798 instances
     - not measured
   * - p26
     - ``grf_partition``
     - ``528ac18``
     - ``make signoff`` in a fresh clone with an empty build folder: repair stage in four rounds, whole sign-off run, SIGNOFF PASS (27 passed)
     - +30.6
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 49,099 placed cells
     - 51.1%
   * - p26kit
     - ``grf_partition``
     - ``528ac18``
     - kit update on p26 in the same ``make signoff``, whole sign-off run (``grf_partition_eco``), SIGNOFF PASS (28 passed)
     - +11.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 49,112 placed cells
     - 51.1%
   * - t32
     - ``bergamot_grf``
     - ``528ac18``
     - ``make signoff`` on p26's views, register tree with a root per region, repair stage in three rounds, whole sign-off run, SIGNOFF FAIL on clocks only (port skew 57.6 ps at SS), 28 passed
     - +10.4
     - 0
     - +0.7 (shift, TT)
     - 131
     - 0
     - 23,326 placed cells
     - not measured
   * - t32kit
     - ``bergamot_grf``
     - ``528ac18``, run again at ``4cd2770``
     - kit update on t32 in the same ``make signoff`` (1,808 cells added, 8,601 nets routed again), whole sign-off run (``bergamot_grf_eco``) run again after the partition's report existed: SIGNOFF OPEN (28 passed; open: slack -15.1 ps at SS, port skew 58.8 ps)
     - -15.1
     - -0.048
     - +4.0 (shift, TT)
     - 0
     - 0
     - 25,134 placed cells
     - not measured
   * - t33
     - ``bergamot_grf``
     - ``d791dd3``
     - ``make signoff`` on p26's views, leaf buffers of late port registers fitted by timing in the repair stage (three rounds), whole sign-off run again after the stale pending rows went: SIGNOFF PASS (port skew 34.7 ps worst, 30.7 ps at SS)
     - +8.8
     - 0
     - +1.2 (shift, TT)
     - 131
     - 0
     - 23,422 placed cells
     - not measured
   * - t33kit
     - ``bergamot_grf``
     - ``d791dd3``
     - kit update on t33 with the port budgets read again on the extracted routes (978 cells added, 7 resized, 2,034 nets routed again), whole sign-off run again after the stale pending rows went: SIGNOFF PASS (port skew 40.2 ps worst)
     - +8.6
     - 0
     - +3.0 (shift, FF)
     - 0
     - 0
     - 24,400 placed cells
     - not measured
   * - p27
     - ``grf_partition``
     - ``3b5e8d0``, ``5b0d724``, ``7c46b6f``
     - ``make signoff`` in a fresh clone with an empty build folder on the check stage's late-read rule: routed with no violation, repair stage stopped on EST-0104 and RSZ-0074 and mended, then stopped in round 4 for not converging
     - -15.2
     - -0.118
     - -0.8
     - 0
     - 0
     - 39,033 after synthesis, 51,525 after round 2
     - not measured
   * - p27 trial
     - ``grf_partition``
     - ``7c46b6f`` with ``318f020``'s check stage
     - through the tree at four threads, the late-wait hold without the age compare
     - -26.8
     -
     -
     -
     -
     - 38,765 after synthesis
     - not measured
   * - p28
     - ``grf_partition``
     - ``e9c0f67``, ``43c924b``, ``6870306``
     - ``make signoff`` from an empty build folder at ``318f020``'s RTL: routed with no violation (setup +14.1, hold -7.8 ps), repair stage on the placement source without RSZ-0074, port registers moved onto crowded leaves, stopped in round 4 for not converging
     - +21.8
     - 0
     - -29.5
     - 0
     - 0
     - 38,765 after synthesis, 47,955 at the repair stage
     - not measured
   * - p29
     - ``grf_partition``
     - ``e4699be``
     - p28's folder from the tree, a leaf taking port registers up to 16: repair rounds 1 and 2 at hold -3.8 and +5.6 ps with the port registers up to +50.3 and +58.3 ps, rounds 3 and 4 worse, stopped in round 5
     - +7.2
     - 0
     - +5.6
     - 0
     - 0
     - 38,765 after synthesis
     - not measured
   * - p30
     - ``grf_partition``
     - ``dfe8766``, ``31e9860``, ``5295698``
     - p29's folder from synthesis: late port-register leaves on branches of their own in the tree stage (-34.7 to +44.2 ps), routed with no violation (setup +23.8, hold -14.7 ps), repair stage's clock steps past 43 ps only and in round 1 only: round 2 met the stage's bars with the port registers from -28.8 to +39.9 ps
     - +20.1
     - 0
     - +6.0
     - 0
     - 0
     - 38,765 after synthesis
     - not measured
   * - t34
     - ``bergamot_grf``
     - ``6b954c8``
     - the top on p30's partition: routed with no violation (setup -143.6, hold -24.3 ps), three repair rounds to setup +2.8 and hold +4.5 ps in the stage; sign-off failed on one port register's clock at TT and FF
     - +7.6
     - 0
     - +2.5
     - 0
     - 0
     - 24,620 placed
     - 87.6%
   * - t35
     - ``bergamot_grf``
     - ``23e1b6a``
     - t34's routed database, repair stage again: EU3's late synchronizer stage moved beside its first stage, a buffer driving its loads; three rounds to setup +3.2 and hold -9.1 ps in the stage, the port registers within -39.0 to +28.2 ps at either corner; sign-off failed on one EU input's hold at FF (-4.8 ps), the clock window passed
     - +6.3
     - 0
     - -5.2
     - 0
     - 0
     - 24,732 placed
     - 87.6%
   * - p31
     - ``grf_partition``
     - ``8125358``
     - ``make signoff`` from an empty build folder on a new machine: p30's scripts, p30's figures (round 1 setup +20.1, hold -1.1 ps, port registers -28.7 to +39.9 ps); sign-off PASS at setup +20.4 ps, hold +6.3 ps; kit update p31kit PASS at setup +14.5 ps
     - +20.4
     - 0
     - +6.3
     - 0
     - 0
     - 48,084 placed
     - not measured
   * - t36
     - ``bergamot_grf``
     - ``8125358``, ``29c7a72``
     - t35's stages and rounds again in the same run (same figures), then the endpoint repair: one BUFx2 delay cell on ``eu1_issue_thread[0]`` into partition 1 (hold -9.1 to +0.2 ps in the stage), 2 nets routed again; sign-off PASS, hold +4.5 ps at FF in func and +2.5 ps in shift
     - +6.3
     - 0
     - +2.5 (shift, FF)
     - 0
     - 0
     - 24,733 placed
     - not measured
   * - t36kit
     - ``bergamot_grf``
     - ``26ab212``
     - kit update on t36 within ``make signoff`` (875 cells added), then its endpoint repair run again by ``make top-kit-stage``: three buffers off the way taken out of the path from EU3's reset synchronizer to ``eu3_issue_ready`` (t35kit: -6.3 ps), two buffers of ``eu1_issue_thread[0]``'s path moved to RVT; sign-off PASS, hold +2.0 ps at FF in func and +1.9 ps in shift
     - +3.0
     - 0
     - +1.9 (shift, FF)
     - 0
     - 0
     - 25,605 placed
     - not measured
   * - p32
     - ``grf_partition``
     - ``09d120b``
     - ``make signoff`` from an empty build folder on a new machine (15 cores at 2.0 GHz), stopped at 06:07 before its end: p31's scripts and figures (round 1 setup +20.1, hold -1.1 ps, port registers -28.7 to +39.9 ps), layout 3 h 56 min; sign-off run not ended (23 checks passed, none failed); kit update p32kit: 59 cells added, setup +14.8 ps, hold +9.2 ps in its stage, its sign-off not finished
     - +20.1 (stage)
     - 0
     - -1.1 (stage)
     - 0
     - 0
     - not counted
     - not measured
   * - t37
     - ``bergamot_grf``
     - ``09d120b``
     - the top's stages in p32's run from 04:18: detailed route 20 min 22 s, no violation; before the repair stage setup -143.6 ps, hold -24.3 ps; round 1 after its routes setup +11.1, hold -19.1 ps (t35's and t36's figures); stopped in round 2's detailed route
     - +11.1 (round 1)
     - 0
     - -19.1 (round 1)
     - 0
     - 0
     - not counted
     - not measured

The sign-off runs write their main figures to ``runs/signoff.csv``
(``signoff run --record``). Its ``grf_partition`` and ``grf_partition_eco``
rows come from p31 and p31kit (SIGNOFF PASS, the same figures as p30 and
p30kit), its ``bergamot_grf`` rows from t36 and its ``bergamot_grf_eco``
rows from t36kit (both SIGNOFF PASS, see runs/release.rst, runs p31, t36 and
t36kit).

Records:

* First synthesis and the send-tag count: cell counts at both levels.
* Partition placement: runs p1 to p3.
* Top placement: runs t8 to t10.
* Partition clock tree and routing: runs p4 to p10.
* Top clock tree and routing: runs t11 to t19.
* Issue per thread, the re-freeze: runs p11 to p13, and the first synthesis of the revision.
* Closure of the re-frozen partition: runs p14 to p25, t21, t22, t22b and t24 to t31, and the kit updates on p22 to p25 and t31.
* Release runs: ``make signoff`` from an empty build folder, runs p26, p26kit, t32 and t32kit; then t33 and t33kit; then p27 and its trial on the check stage's late-read rule; then p28 and p29 on the repair stage's clock steps; then p30, p30kit and t34 on the tree's late branches; then t35 and t35kit on EU3's reset synchronizer; then p31, t36 and t36kit, ``make signoff`` from an empty build folder with the endpoint repair; then p32 and t37, ``make signoff`` at ``09d120b``, stopped before its end.
