.. ============================================================================
.. runs.rst  Table of the layout runs of lifou_smc
.. ============================================================================

==============
lifou_smc runs
==============

Every run that decided something is listed in the following table, with the
commit whose scripts and RTL it ran. Slacks are at ss_100C_1v60 with 5%
derate, in ns, and hold at ff_n40C_1v95. Figures before the clock tree use
ideal clocks and placement parasitics, and every figure rests on the SRAM's
typical-only model, so all are estimates until sign-off. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / pix / mem
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - synth-l5 (sizing)
     - 57bb4a1
     - synthesis, LANES 5
     - -18.98 (estimate, unbuffered)
     - -32,427
     - \-
     - \-
     - \-
     - 84,967 (21,248 flops)
     - \-
   * - place-l5 (record place_regions.rst)
     - 468f4cd
     - placement, LANES 5
     - +0.922 / +6.721 / +1.256
     - 0
     - \-
     - 0 (trial route)
     - \-
     - 85,641 synthesized
     - 46.53%
   * - place-l4 (growth 1.29)
     - 35933a9
     - placement, LANES 4
     - +0.865 / +7.002 / +1.766
     - 0
     - \-
     - 0 (trial route)
     - \-
     - 93,491 placed
     - 45.93%
   * - route-l4-a (records clock_tree.rst, routing.rst)
     - 22b4d00
     - detailed route, trunk step 1,300 um
     - +0.334 / +6.223 / +1.343 (global-route estimate)
     - 0
     - +0.109
     - 0
     - 0
     - 119,702
     - 47.33%
   * - final-l4 (records clock_tree.rst, routing.rst)
     - e278837
     - final DEF, netlist and GDS, trunk step 900 um
     - +0.356 / +5.719 / +1.826
     - 0
     - +0.097 (mem_clk)
     - 0
     - 0
     - 116,443
     - 47.06%
   * - signoff-2 (record signoff_2.rst)
     - de729cb
     - full sign-off of the final layout
     - +0.243 / +6.628 / +1.688 (sign-off extraction)
     - 0
     - func +0.115, shift -1.259
     - 0
     - 0
     - 116,443
     - 47.06%
   * - eco-1 (record eco_1.rst)
     - bde8bee
     - ECO on the routed final layout
     - +0.251 (core, sign-off timing only)
     - 0
     - func +0.139, shift +0.163 (ff)
     - 0
     - 0 router
     - 118,689
     - \-
   * - clock-trial-1 (record clock_tree_2.rst)
     - 734ea8f, earlier state
     - final views from the ECO, placement of de729cb
     - core setup failed at sign-off (``mrd_ready`` -0.260)
     - \-
     - shift -1.029 at sign-off, 545 endpoints
     - 0
     - 0 router
     - 126,116
     - 47.91%
   * - clock-trial-3 (record clock_tree_2.rst)
     - 734ea8f, b8634fa
     - final views from the ECO, placement of de729cb
     - +0.232 (sign-off, worst of all clocks)
     - 0
     - +0.123 (sign-off)
     - 0
     - 0 router
     - 121,026
     - 47.27%
   * - density-0.50 (release attempt)
     - 945f191
     - detailed route stopped, netlist of the RTL freeze
     - -0.252 / +6.475 / +1.266 (flow extraction)
     - -3.350
     - +0.119
     - 0 (global), 42,384 tracks over 115%
     - 13,637 router, 2,064 antenna
     - 121,389
     - 47.50%
   * - density-0.50-seed-2
     - 945f191
     - global route and repair
     - \-
     - \-
     - \-
     - 0 (global), 42,816 tracks over 115%
     - \-
     - \-
     - \-
   * - density-0.45
     - 945f191 with density 0.45
     - detailed route
     - -0.039 / +6.613 / +1.296 (flow extraction)
     - -0.040
     - +0.127
     - 0 (global), 20,197 tracks over 115%
     - 0 router, 0 antenna
     - 119,028
     - 47.21%
   * - density-0.40
     - 945f191 with density 0.40
     - global route overflows on 1 gcell edge
     - \-
     - \-
     - \-
     - 1 edge
     - \-
     - \-
     - \-
   * - signoff-3, release (record signoff_3.rst)
     - 3f1fc87
     - full sign-off after ``make signoff`` in a clean clone
     - -0.057 / +5.688 / +0.053 (sign-off extraction)
     - -0.081
     - func +0.146, shift +0.146 (ff)
     - 0 (global), 20,197 tracks over 115%
     - 0 router, 0 antenna, DRC clean
     - 123,009
     - 47.46%
   * - clock-trial-1 (record clock_tree_3.rst)
     - 6c11a30 with trial scripts
     - global route, latest core_clk tap 4.180 ns
     - \-
     - \-
     - \-
     - 0 (global)
     - \-
     - \-
     - \-
   * - clock-trial-2 (record clock_tree_3.rst)
     - 6c11a30 with trial scripts
     - global route, latest core_clk tap 5.041 ns
     - \-
     - \-
     - \-
     - 1 edge with the spacing rule, 0 without
     - \-
     - \-
     - \-
   * - clock-trial-3 (record clock_tree_3.rst)
     - 6c11a30 with trial scripts
     - global route, latest core_clk tap 3.585 ns
     - \-
     - \-
     - \-
     - 0 (global)
     - \-
     - \-
     - \-
   * - clock-trial-4 (record clock_tree_3.rst)
     - 39bbb02
     - detailed route; the ECO stopped on shorts; core_clk 3.202 - 4.144 ns
       nominal, skew 0.942 ns
     - \-
     - \-
     - \-
     - 0 (global)
     - 0 router, 0 antenna
     - 119,438
     - 46.12%
   * - clock-trial-5 (record clock_tree_3.rst)
     - dfa8a06 (reverted in d3107a9)
     - global route; the route stage stopped on setup; taps 3.31 - 3.61 ns
       mean after the balance
     - -0.920 (core, after repair on global routes)
     - -13.309
     - \-
     - 0 (global)
     - \-
     - \-
     - \-
   * - clock-trials A to L (record clock_tree_4.rst)
     - 16f0bbb with trial settings
     - global route; latest core_clk tap 3.188 to 3.541 ns before the
       balance
     - \-
     - \-
     - \-
     - 0 (global)
     - \-
     - \-
     - \-
   * - clock-trial-J routed (record clock_tree_4.rst)
     - f2983d2
     - ECO; core_clk 2.710 - 3.225 ns nominal on the route stage's database,
       skew 0.515 ns; the ECO left 23 pins over the slew limit (up to 1.93
       ns) on buffers placed in a bank gap
     - +0.474 / +5.674 / +2.027 (route stage), +0.342 / +3.418 / +1.387
       (ECO, kit extraction)
     - 0
     - func +0.129, shift +0.160 (ECO)
     - 0 (global)
     - 0 router, 0 antenna
     - 112,534
     - 45.69%
   * - signoff-4 (record signoff_4.rst)
     - 8c74504
     - sign-off after ``make signoff`` in a clean clone, stopped during DRC
     - +0.575 (sign-off, worst clock in func), shift +13.802
     - 0
     - func +0.125, shift +0.155 (ff)
     - 0 (global)
     - 0 router, 0 antenna; LVS and routing clean, DRC not judged
     - 112,636
     - 45.71%
   * - clock-trials M and N (record clock_tree_4.rst)
     - 39a10db, 0d98cd3
     - detailed route; M: core_clk 2.691 - 3.391 ns, skew 0.699 ns; N:
       2.798 - 3.413 ns, skew 0.616 ns, flop edges at tt under 0.098 ns
     - +0.379 / +5.650 / +1.783 (N, route stage)
     - 0
     - \-
     - 0 (global)
     - 0 router, 0 antenna
     - 111,277 (N)
     - 45.71% (N)
   * - signoff-4, build of 0d98cd3 (record signoff_4.rst)
     - 0d98cd3
     - final views after ``make signoff`` in the clean clone; sign-off's
       electrical, slack and clocks checks and DRC in runs of their own;
       core_clk 2.809 - 3.425 ns, skew 0.616 ns
     - +0.126 (sign-off, worst clock in func), shift +13.741
     - 0
     - func +0.125, shift +0.151 (ff)
     - 0 (global)
     - 0 router, 0 antenna; 23 clock pins over the slew limit
     - 113,385
     - 45.85%
   * - clock-trials P, Q and R (record clock_tree_5.rst)
     - 6b619be and trial settings
     - detailed route; Q: core_clk 2.774 - 3.222 ns, skew 0.447 ns, mem_clk
       skew 0.484 ns; P: lane 1 to 3.818 ns (diodes on a trunk); R: 9,171
       repair buffers
     - +0.470 / +4.926 / +1.817 (Q, route stage); P +0.392; R -0.014
     - 0 (Q)
     - +0.082 (Q); P -0.116; R -0.289
     - 0 (global)
     - 0 router, 0 antenna
     - 110,924 (Q), 113,928 (P), 118,382 (R)
     - 45.84% (Q)
   * - trial Q, ECO of 6b619be (record clock_tree_5.rst)
     - 6b619be
     - ECO stage, four rounds; mem_clk skew 0.524 ns after it
     - -1.503 / -0.346 / +0.996 (ECO's extraction)
     - -30.804 (core)
     - +0.134
     - \-
     - 0 router, 0 antenna
     - 115,418
     - 46.14%
   * - signoff-5 (record signoff_5.rst)
     - e1859f9 (stages to route built at cca233d, same inputs)
     - ECO stage, final views, sign-off command; clock report PASS:
       core_clk 2.803 - 3.250 ns, skew 0.447 ns, mem_clk skew 0.453 ns
     - -0.859 / +0.038 / +1.408 (ECO's extraction), shift +13.527
     - -70.102 (core)
     - func +0.134, shift +0.152 (ff)
     - 0 (global)
     - 0 router, 0 antenna
     - 118,079
     - 46.29%
   * - trial S, ECO of f4d7caa on the route of e1859f9 (record
       signoff_6.rst)
     - f4d7caa ECO settings, e1859f9 route
     - ECO stage, four rounds
     - -0.127 / +0.882 / +1.620 (ECO's extraction)
     - -0.227 (core)
     - +0.123
     - \-
     - 0 router, 0 antenna; 2 slew pins at 0.51 ns
     - 112,528
     - 45.97%
   * - signoff-6 (record signoff_6.rst)
     - f4d7caa, then 5ad1872 (reroute)
     - ECO stage in three rounds, reroute, final views, sign-off command
       (electrical fails on one clock pin, 0.583 ns); clock report PASS:
       core_clk 2.619 - 3.154 ns, skew 0.535 ns, mem_clk skew 0.471 ns
     - +0.203 / +4.298 / +0.556 (ECO's extraction), shift +13.529
     - 0
     - func +0.099, shift +0.116 (ff)
     - 0 (global)
     - 0 router, 0 antenna, 0 slew or capacitance misses
     - 118,367
     - 45.99%
   * - reroute by a moved inverter (record signoff_6.rst)
     - 8d099f8, build of signoff-6
     - reroute stage and final views; sign-off's electrical (19 of 19) and
       slack (42 of 42) checks alone
     - +0.397 (sign-off, worst clock in func)
     - 0
     - +0.096 (sign-off)
     - \-
     - 0 router, 0 antenna
     - 118,367
     - 45.99%
   * - signoff-7, release 1.0 (record signoff_7.rst)
     - d7a3923 (reroute and final views built at a045f5b, same inputs)
     - reroute, final views, ``make signoff`` with the sign-off command run
       with ``--release``: SIGNOFF PASS, 30 checks; clock report PASS:
       core_clk 2.616 - 3.154 ns, skew 0.538 ns, mem_clk skew 0.467 ns
     - +0.203 / +5.575 / +0.650 (reroute's extraction); +0.397 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna; sign-off DRC 3 of 3
     - 118,367
     - 45.99%
   * - slew limits by path and synthesis estimate, run K (record: Slew limits
       and the synthesis estimate)
     - 6b8a71c
     - placement, core sized by release 1.0's growth factor of 1.41; the
       record lists 15 other placements
     - +1.327 / +6.907 / +2.568
     - 0
     - \-
     - \-
     - \-
     - 79,306 placed, 69,664 synthesized
     - 42.3%
   * - baseline, clean rebuild of release 1.0 (record area_recovery.rst)
     - d7a3923, every stage from synthesis
     - final views; sign-off's power and IR checks alone (129.18 mW, 0.434%)
     - +0.203 / +4.298 / +0.556 (ECO's extraction)
     - 0
     - +0.099 (ECO, ff)
     - 0 (global)
     - 0 router, 0 antenna
     - 118,367
     - 45.99%
   * - trial, release 1.1 netlist on release 1.0's outline (record
       area_recovery.rst)
     - de312a8 with the flow of 0bf850f merged (not kept)
     - final views; sign-off's slack, electrical, clocks, sdc and constrained
       checks alone, all passed
     - +0.307 (sign-off, worst clock in func)
     - 0
     - +0.102 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna
     - 82,344
     - 42.98%
   * - recovery-1, first full pass on the recovered outline (record
       area_recovery.rst)
     - 0220920, every stage from synthesis
     - final views; full sign-off run stopped after 29 checks (slack 42 of
       42, electrical 19 of 19, LVS 10 of 10, IR stopped on old feed
       points); clock report failed one shift-mode pin
     - -0.008 / +4.414 / +0.274 (ECO's extraction)
     - -0.008
     - +0.112 (ECO, ff)
     - 0 (global)
     - 0 router, 0 antenna
     - 89,129
     - 46.59%
   * - recovery-2, shift-mode clock feed repaired (record area_recovery.rst)
     - defe36d, every stage from synthesis
     - final views; full sign-off run (record area_recovery.rst, section 7);
       every own check passed
     - +0.037 / +5.344 / +0.302 (ECO's extraction)
     - 0
     - +0.110 (ECO, ff)
     - 0 (global)
     - 0 router, 0 antenna
     - 80,717
     - 46.28%
   * - release 1.1 trial-1, local gates, at most 1,600 sinks a tap (record
       release_1_1.rst)
     - 73f8f85, every stage from synthesis, stopped after the route stage
     - route stage; core_clk 2.716 to 3.252 ns on global routes, skew
       0.536 ns
     - +0.213 / +5.907 / +1.798 (route stage)
     - 0
     - +0.083 (route stage, ff)
     - 0 (global)
     - not read
     - not read
     - not read
   * - release 1.1 trial-2, at most 40 gate copies a tap (record
       release_1_1.rst)
     - 16f6e48, every stage from synthesis, on the outline of the formula
     - final views; full sign-off run with 26 checks passed, DRC among them,
       IR and the die goal failed (7.562 mm2); clock report failed three
       scan_clk feed pins in shift (0.608 ns)
     - +0.151 / +2.299 / +1.104 (ECO's extraction)
     - 0
     - +0.136 (ECO, ff)
     - 0 (global)
     - 0 router, 0 antenna
     - 82,572
     - 46.30%
   * - release 1.1 trial-3, ECO feed repair and hold floor (record
       release_1_1.rst)
     - f0ea875, the ECO alone on trial-2's routed database
     - ECO stage
     - +0.119 / +2.291 / +0.121 (ECO's extraction)
     - 0
     - +0.121 (ECO, every scene)
     - 0 (global)
     - 0 router, 0 antenna
     - 83,145
     - 46.33%
   * - release 1.1 candidate, outline held (record release_1_1.rst)
     - 7cafa83, every stage from synthesis in a clean clone
     - final views; sign-off's recording runs (lock, bench, size, slack,
       power, electrical, clocks, IR, routing and the timing checks all
       passed); clock report, SRAM pin slew and floorplan checks passed
     - +0.460 (sign-off, worst clock in func)
     - 0
     - +0.115 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna
     - 82,753
     - 45.59%
   * - release 1.1, first release run (record release_1_1.rst)
     - 4c95594, make signoff with --release in a clean clone
     - final views; SIGNOFF FAIL with 29 checks passed and DRC failed on one
       met3 hole (m3.7); every own check passed
     - +0.460 (sign-off, worst clock in func)
     - 0
     - +0.115 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna
     - 82,753
     - 45.59%
   * - release 1.1, second release run, the release (record
       release_1_1.rst)
     - b747165, make signoff with --release in a clean clone
     - final views; SIGNOFF PASS with 30 checks passed and nothing pending;
       every own check passed
     - +0.460 (sign-off, worst clock in func)
     - 0
     - +0.115 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna
     - 82,753
     - 45.59%
   * - function repairs, trials a to c (record function_repairs.rst)
     - working tree of 4a09005
     - clock tree on release 1.1's outline: per-entry pixel FIFO gates
       (2,054 copies, ``pix_clk`` skew 1.454), gates per 8 entries (1,263
       copies, skew 0.521), plain store with front gates (957 copies)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 87,318 (trial b, clock tree)
     - 47.12% (trial b)
   * - function repairs, build 1 (record function_repairs.rst)
     - working tree of cb536e0
     - clock tree on the resized outline; the distribution looped until
       memory ran out
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 46.00% expected
   * - function repairs, build 2 (record function_repairs.rst)
     - cb536e0
     - route stage; ``core_clk`` 2.882 to 3.483 ns, skew 0.601
     - +0.157 / +6.422 / +1.597
     - 0
     - +0.053
     - 0 (global)
     - 0 router, 0 antenna
     - 85,892
     - 46.57%
   * - function repairs, build 3, sign-off run 1 (record
       function_repairs.rst)
     - 1f0853c, make signoff with --record
     - final views; SIGNOFF FAIL with 24 checks passed: antenna (1 net),
       clocks (156 ps edge), power, IR and parasitics (buffer names)
     - +0.357 (sign-off, func)
     - 0
     - +0.120 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna (router's check)
     - 87,260
     - 46.69%
   * - function repairs, build 4, sign-off run 2 (record
       function_repairs.rst)
     - 8c6e755 (layout), b09f3d1 (run), make signoff with --record
     - final views; SIGNOFF PASS with 29 checks passed; every own check
       passed but the clock report (latest core_clk sink 3.427 ns)
     - +0.429 (sign-off, func)
     - 0
     - +0.120 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna
     - 87,277
     - 46.72%
   * - function repairs, build 5 (record function_repairs.rst)
     - working tree of a8581d6, three buffers for the front's copy trunks
     - ECO; the reroute stage stopped on net _009039_, still over an antenna
       ratio; route stage ``core_clk`` 2.800 to 3.285 ns, skew 0.485
     - -0.061 / +4.339 / +0.138 (ECO)
     - -0.077
     - +0.126 (ECO)
     - 0 (global)
     - 0 router, 1 antenna (release build's check)
     - 89,592
     - 46.57%
   * - core_clk window, build 6, sign-off run 3 (record clock_window.rst)
     - f7148de and fea5870 (layout), 0464cf0 (run), make signoff with
       --record
     - final views; SIGNOFF FAIL with 27 checks passed, electrical (1.514 ns
       on one data pin) and clocks (153 ps behind one gate copy at tt)
       failed; every own check passed, clock report core_clk 2.763 to 3.280
       ns, skew 0.517 ns
     - +0.232 / +5.738 / +0.485 (reroute's extraction); +0.540 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna; sign-off DRC 3 of 3
     - 87,025
     - 46.75%
   * - core_clk window, build 7 (record clock_window.rst)
     - c08aaa9, ECO, reroute and final stages run on build 6's routed
       database
     - final views; the sign-off command's parasitics, electrical and clocks
       checks alone passed (clock edge 134.53 ps at tt); clock report
       core_clk 2.763 to 3.280 ns, skew 0.517 ns
     - +0.238 / +5.705 / +0.493 (reroute's extraction)
     - 0
     - +0.126 (reroute's extraction)
     - 0 (global)
     - 0 router, 0 antenna
     - 87,110
     - 46.76%
   * - release 1.2, release run (record clock_window.rst)
     - 308135b, from synthesis in a clean clone (the first run, at
       c08aaa9, failed only the record check)
     - final views, ``make signoff`` with the sign-off command run with
       ``--release``: SIGNOFF PASS, 30 checks; every own check passed;
       clock report core_clk 2.763 to 3.280 ns, skew 0.517 ns
     - +0.238 / +5.705 / +0.493 (reroute's extraction); +0.547
       (sign-off)
     - 0
     - +0.123 (sign-off)
     - 0 (global)
     - 0 router, 0 antenna; sign-off DRC 3 of 3
     - 87,110
     - 46.76%
