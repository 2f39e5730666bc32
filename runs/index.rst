Runs
====

Every physical run that decided something is listed here, with a record of its
own beside this page. Slack is at the slow corner with the setup uncertainty and
the OCV derates. Up to the first full pass it comes from placement with ideal
clocks and parasitics estimated from placement, so those figures are estimates.
The rows of the first full pass give the stage that each level reached, and
slack from extracted parasitics where the level was routed.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 10 8 9 7 22

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - mdc_bank 1, two return ports (mdc_bank_place.rst)
     - placement
     - -33.4
     - -4.3
     - not run
     - not run
     - not run
     - core 125.23 x 165.51 um, 52.9%
   * - mdc_bank 2, one return port
     - floorplan, stopped (FLW-0902)
     -
     -
     -
     -
     -
     -
   * - mdc_bank 3, default pin shapes
     - placement
     - -46.6
     - -10.3
     - not run
     - not run
     - not run
     - core 126.14 x 166.59 um, 52.1%
   * - mdc_bank 4, narrow side margins
     - placement
     - -42.5
     - -13.5
     - not run
     - not run
     - not run
     - core 128.20 x 169.29 um, 52.4%
   * - mdc_bank 5, current RTL
     - placement
     - -37.2
     - -9.2
     - not run
     - not run
     - not run
     - core 127.93 x 169.02 um, 52.0%, 29,577 cells
   * - mdc_bank 6, line hold of R17, clean-clone CI run
     - placement
     - -63.5
     - -17.9
     - not run
     - not run
     - not run
     - 52%
   * - mdc_bank 7, queue decode from registers (mdc_bank_place.rst)
     - placement
     - -29.4
     - -7.9
     - not run
     - not run
     - not run
     - 52%, 28,931 cells after synthesis
   * - mdc_bank 8, queue gates opened from registers (mdc_bank_place.rst)
     - placement
     - -32.4
     - -9.9
     - not run
     - not run
     - not run
     - 52%, 28,939 cells after synthesis
   * - mdc_port 1, first reset bound (mdc_port_place.rst)
     - placement repair
     - -648.6
     - -18.0
     - not run
     - not run
     - not run
     - core 9.23 x 330.21 um
   * - mdc_port 2, reset bound, cfg at 300 ps
     - placement
     - -143.9
     - -104.4
     - not run
     - not run
     - not run
     - core 9.23 x 330.21 um, 65.1%
   * - mdc_port 3, ports and taps in the sizing
     - placement
     - -171.0
     - -108.2
     - not run
     - not run
     - not run
     - core 10.37 x 330.21 um, 58.1%
   * - mdc_port 4, narrow side margins
     - placement
     - -151.2
     - -108.3
     - not run
     - not run
     - not run
     - core 10.37 x 330.21 um, 58.1%, 13,603 cells
   * - mdc_port 5, lane queue with an issue register (mdc_port_place.rst)
     - placement
     - -0.48
     - -0.0005
     - not run
     - not run
     - not run
     - 58%, 12,255 cells after synthesis
   * - mdc_port 6, strip 365.31 um high (mdc_port_place.rst)
     - placement
     - -0.47
     - -0.0009
     - not run
     - not run
     - not run
     - core 9.88 x 360.99 um, 58%
   * - mdc_top A, routability-driven placement (mdc_top_gpl.rst)
     - global placement, diverged (GPL-0305)
     -
     -
     -
     - 0.912 (placement density)
     -
     -
   * - mdc_top A (mdc_top_place.rst)
     - placement
     - -135.3
     - -15.0 (own paths)
     - not run
     - not run
     - not run
     - die 299.7 x 419.58 um, 20,719 cells
   * - mdc_top B (mdc_top_place.rst)
     - placement
     - -142.4
     - -11.2 (own paths)
     - not run
     - not run
     - not run
     - die 299.7 x 377.622 um, 20,745 cells
   * - mdc_top A, real port strip (mdc_top_place.rst)
     - placement
     - -17.7
     - -0.02
     - not run
     - not run
     - not run
     - die 302.7 x 423.78 um, 18,342 cells after synthesis
   * - mdc_top B, real port strip (mdc_top_place.rst)
     - placement
     - -14.9
     - -0.01
     - not run
     - not run
     - not run
     - die 302.7 x 381.402 um
   * - mdc_bank, first full pass (full_pass.rst)
     - GDS
     - -89.7
     - -36.0
     - -9.8 (slow), -1.5 (fast)
     - 0
     - 2
     - 57% with SRAMs, 40,884 cells
   * - mdc_port, first full pass (full_pass.rst)
     - detailed route, not finished
     - -63.8 (global route)
     - -5.1
     - +14.1 (fast, global route)
     - 0 (after the pin alignment; 20,792 and 767 before)
     - 3 at the eighth iteration
     - 58% placed
   * - mdc_top A, first full pass (full_pass.rst)
     - global route, stopped
     - -599.6 (after the tree)
     - -78.2
     - -137.6 (not repaired)
     - 31,956 after five extra iterations
     - not run
     - channels
   * - mdc_port, routed from the first pass's global route (mdc_port_route.rst)
     - GDS, whole sign-off (FAIL)
     - -94.4
     - -16.5
     - +33.2 (slow), +8.2 (fast)
     - 0
     - 3
     - 58% placed, 3,567 um2 core
   * - mdc_top A, placed again with the aligned port pins (mdc_top_route.rst)
     - placement
     - -94.8
     - -2.1
     - not run
     - not run
     - not run
     - die 302.7 x 423.78 um
   * - mdc_top A, global route with M7 open over the partitions and channel repeaters (mdc_top_route.rst)
     - global route
     - -379.1 (after the tree)
     - -52.5
     - -92.9 (not repaired)
     - 25,296 after ten extra iterations
     - not run
     - channels
   * - mdc_top A, detailed route, 4 iterations, wrong at 538 repeaters (mdc_top_route.rst)
     - GDS
     - -360.3
     - -135.1
     - -243.2 (slow), -215.4 (fast), not repaired
     - 25,296 at global route
     - 350
     - die 302.7 x 423.78 um
   * - mdc_top A, global route again with the fixed repeaters (mdc_top_route.rst)
     - global route
     - -448.9
     - -91.8
     - -281.8 (slow), -249.6 (fast), not repaired
     - 30,036 after ten extra iterations
     - not run
     - die 302.7 x 423.78 um

   * - mdc_bank, second full pass from an empty build folder (full_pass2.rst)
     - GDS, whole sign-off (FAIL)
     - -69.6 (sign-off), -96.3 (flow)
     - -16.7
     - +0.5 (slow), -5.7 (fast)
     - 0
     - 0
     - 57.4% with SRAMs, 42,339 cells
   * - mdc_port, second full pass (full_pass2.rst)
     - GDS, whole sign-off (FAIL)
     - -104.2
     - -38.6
     - +28.9 (slow), +5.4 (fast)
     - 0
     - 0
     - 73.2% of the strip's core routed, 20,845 cells
   * - mdc_top A, second full pass, placement (full_pass2.rst)
     - placement
     - -124.2
     - -4.2
     - not run
     - not run
     - not run
     - die 302.7 x 423.78 um
   * - mdc_top A, second full pass, routed (full_pass2.rst)
     - GDS
     - -554.8 (flow, tree-stage views)
     - -153.5
     - -124.0 (slow), -112.9 (fast), not repaired
     - 30,242 after ten extra iterations
     - 1,016
     - die 302.7 x 423.78 um
   * - mdc_top A, third pass, AR address through a clock gate, placement (full_pass3.rst)
     - placement
     - -30.0
     - -0.12
     - not run
     - not run
     - not run
     - die 302.7 x 423.78 um
   * - mdc_bank, threshold-voltage ECO on the routed database (full_pass3.rst)
     - GDS, whole sign-off (FAIL: slack, clocks)
     - -70.5 (sign-off)
     - -14.2
     - +1.6 (worst of all corners)
     - 0
     - 0
     - 783 cells swapped, no cell moved
   * - mdc_port, threshold-voltage ECO on the routed database (full_pass3.rst)
     - GDS, whole sign-off (FAIL: slack, electrical)
     - -85.9 (sign-off)
     - -19.2
     - +4.4 (worst of all corners)
     - 0
     - 0
     - 1,387 cells swapped, no cell moved
   * - mdc_top B, third pass, placement (full_pass3.rst)
     - placement
     - -25.8
     - -0.05
     - not run
     - not run
     - not run
     - die 303.15 x 381.97 um
   * - mdc_top A, third pass, own clock trunk, hold repaired, routed (full_pass3.rst)
     - GDS
     - -579.9 (flow)
     - -153.7
     - -41.1 (slow), -40.9 (fast)
     - 35,329 after ten extra iterations
     - 1,072
     - die 303.15 x 424.41 um
   * - mdc_top B, third pass, global route (full_pass3.rst)
     - global route
     - -561.0
     - -138.5
     - -96.5 (slow), -105.3 (fast)
     - 28,576 after ten extra iterations
     - not run
     - die 303.15 x 381.97 um
   * - mdc_bank, fourth pass RTL, bank pins at the outer end, signals on M6 (full_pass4.rst)
     - global route, stopped for the RTL of N2 and N3
     - -14.4
     - not read
     - +22.0
     - 0
     - not run
     - 52%, 30,567 cells after synthesis
   * - mdc_port, fourth pass RTL, lane bands 28/28/44%, signals on M6 (full_pass4.rst)
     - global route, stopped for signals on M2 to M5
     - -30.3
     - not read
     - not read
     - 0
     - not run
     - 57%, 12,328 cells after synthesis
   * - mdc_top A_fp2, lsu band, AXI4 pins spread (full_pass4.rst)
     - quick global route
     - not read
     - not read
     - not run
     - 23,268 after ten extra iterations
     - not run
     - die 303.15 x 424.41 um
   * - mdc_top A_fp3, centre channel kept free in global placement (full_pass4.rst)
     - quick global route
     - -82.2 (placed)
     - -6.30 (placed)
     - not run
     - 22,321 after ten extra iterations
     - not run
     - die 303.15 x 424.41 um
   * - mdc_top A_fp4, new bank pins, east margin kept free (full_pass4.rst)
     - quick global route
     - -37.6 (placed)
     - -0.65 (placed)
     - not run
     - 34,043 after ten extra iterations
     - not run
     - die 303.15 x 424.41 um
   * - mdc_top A_fp4, partitions' M6 open but for their straps (full_pass4.rst)
     - quick global route
     - as above
     - as above
     - not run
     - 195 after ten extra iterations
     - not run
     - die 303.15 x 424.41 um

   * - mdc_bank, fifth pass, signals on M2 to M5 (full_pass5.rst)
     - global route
     - -49.9 (tree)
     - not run
     - not run
     - 24,377
     - not run
     - as fourth pass
   * - mdc_port, fifth pass, signals on M2 to M5 (full_pass5.rst)
     - final
     - -74.0
     - -5.14
     - +3.8 (fast)
     - 0
     - 203 markers
     - as fourth pass
   * - mdc_top A, fifth pass, tree and global route on the partitions' tree views (full_pass5.rst)
     - global route, repair failed (DPL-0036)
     - -250.9
     - -13.07
     - -137.2
     - 0
     - not run
     - die 303.15 x 424.41 um
   * - mdc_bank, sixth pass, M6 with 60% withheld (full_pass6.rst)
     - global route, stopped (GRT-0116)
     - not reached
     - not reached
     - not reached
     - 66
     - not run
     - as fourth pass
   * - mdc_bank m6c, sixth pass, M6 with 30% withheld (full_pass6.rst)
     - global route
     - -89.7
     - -10.58
     - +6.0 (fast)
     - 0
     - not run
     - as fourth pass
   * - mdc_bank, sixth pass, B0 decisions for both values of ret_pop, 862ad3a (full_pass6.rst)
     - sign-off, FAIL in slack, clocks, electrical
     - -1.6 (sign-off)
     - 0.004
     - +0.9 (FF, sign-off)
     - 0
     - 0 markers
     - die 130.248 x 174.960 um, 52% placed, 55.5% routed
   * - mdc_port, sixth pass, req_grant at 650 ps (full_pass6.rst)
     - sign-off, FAIL in slack
     - -29.9 (sign-off)
     - 2.10
     - -0.5 (FF, sign-off)
     - 0
     - 0 markers
     - die 11.124 x 365.31 um
   * - mdc_port, sixth pass, req_grant at 610 ps (full_pass6.rst)
     - sign-off, FAIL in slack, routing
     - -34.2 (sign-off)
     - 1.53
     - +0.6 (FF, sign-off)
     - 0
     - 1 marker
     - 69.6% routed
   * - mdc_top A, sixth pass, 3997cf4, tree on the routed partitions' views (full_pass6.rst)
     - clock tree
     - -231.9
     - -119.98
     - -196.8
     - see full_pass6.rst
     - not run
     - die 305.70 x 427.98 um
   * - mdc_top A, sixth pass, 3997cf4, global route alone on the routed partitions' abstracts (full_pass6.rst)
     - global route, no repair
     - -606.3
     - -284.66
     - -207.3
     - 0
     - not run
     - die 305.70 x 427.98 um
   * - mdc_top B, sixth pass, 3997cf4, global route alone on the routed partitions' abstracts (full_pass6.rst)
     - global route, no repair
     - -1,803.3
     - -819.49
     - -270.8
     - 0
     - not run
     - die 305.70 x 385.18 um
   * - mdc_top A, sixth pass, c19b08a, W skid register (full_pass6.rst)
     - placement
     - -142.5
     - -3.75
     - not run
     - not run
     - not run
     - as above
   * - mdc_bank, seventh pass, f61c3cf, fixed core, setup margin 10 ps (full_pass7.rst)
     - sign-off
     - -5.7
     - -0.01
     - +2.0 (FF)
     - 0
     - 0
     - die 129.33 x 173.61 um, 52.7% floorplan, 56.1% routed
   * - mdc_port, seventh pass, f61c3cf, cfg_offset 450 ps (full_pass7.rst)
     - sign-off
     - -18.1
     - -0.46
     - -0.5 (FF)
     - 0
     - 7
     - die 11.124 x 365.31 um, 69.7% routed
   * - mdc_bank and mdc_port, p8, setup margin 25 ps and fanout limit 40 (full_pass7.rst)
     - global route, stopped
     - -39.0, -18.4
     - -0.89, -0.02
     - -6.0, -9.6 (fast)
     - 0
     - not run
     - not kept
   * - mdc_top A, seventh pass, 089c8cf RTL, p7 partitions (full_pass7.rst)
     - placement
     - +29.4
     - 0
     - not run
     - not run
     - not run
     - die 304.00 x 425.60 um, 129,382 um2
   * - mdc_top B, seventh pass, 089c8cf RTL, p7 partitions (full_pass7.rst)
     - placement
     - +32.7
     - 0
     - not run
     - not run
     - not run
     - die 304.00 x 383.04 um
   * - mdc_top A, seventh pass, tap clone removed (full_pass7.rst)
     - global route and repairs, stopped at legalization
     - -200.4
     - -58.31
     - +10.0
     - 0
     - not run
     - as above
   * - mdc_top B, seventh pass (full_pass7.rst)
     - global route and repairs, stopped at the gate
     - -275.0
     - -93.43
     - +10.4
     - 0
     - not run
     - as above
   * - mdc_top B, seventh pass, repeaters on wires over 100 um, c38a4b0 (full_pass7.rst)
     - global route, setup repair
     - -183.7
     - -131.08
     - not reached
     - 0
     - not run
     - as above
   * - mdc_bank and mdc_port, p9, nets over 80 loads split after the global route's repairs (full_pass8.rst)
     - global route (bank), stopped
     - -70.1 (bank)
     - -5.92
     - +2.7 (fast)
     - 0
     - not run
     - not kept
   * - mdc_bank, eighth pass, p10, seventh-pass routing with the leaf-swap ECO, 71afb06 (full_pass8.rst)
     - sign-off
     - +2.4
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - as seventh pass
   * - mdc_port, eighth pass, p10, grant budget 585 ps, 71afb06 (full_pass8.rst)
     - sign-off
     - +0.8
     - 0
     - +1.1 (FF)
     - 0
     - 7
     - as seventh pass
   * - mdc_top A, eighth pass, repeaters before the tree (full_pass8.rst)
     - global route, stopped
     - not reached
     -
     - not reached
     - 29
     - not run
     - not kept
   * - mdc_top B, eighth pass, repeaters before the tree, routed, ECO, 3d95060 with the M8 guides moved by a one-off script (full_pass8.rst)
     - sign-off
     - -293.0
     - -215.1
     - -47.4 (FF)
     - 0
     - 455 router, 216 deck, 51 shorts
     - die 304.00 x 383.04 um, 36,259 top cells
   * - mdc_top A, eighth pass, from placement without the early repeaters (full_pass8.rst)
     - global-route repairs, running at the record
     - -151.8 after the tree
     -
     - not reached
     - 0
     - not run
     - die 304.00 x 425.60 um
   * - mdc_top A, ninth pass, RTL dc0512c, placement (full_pass9.rst)
     - placement
     - -122.0
     - -0.2
     - not run
     - not run
     - not run
     - die 304.00 x 425.60 um, 21,307 synthesized top cells
   * - mdc_top A, ninth pass, taps along the channels, 2f27a49 (full_pass9.rst)
     - tree, repaired
     - -147.1
     - -32.0
     - -40.6 (SS, before hold repair)
     - not run
     - not run
     - register latency 610.0 to 644.7 ps
   * - mdc_top A, ninth pass, global route with a clock balance that was tried (full_pass9.rst)
     - global route, stopped (EST-0104)
     - not reached
     -
     - not reached
     - 30 after 50 iterations
     - not run
     - not kept
   * - mdc_top A, tenth pass, AR gate beside its registers, 71219f8 (full_pass10.rst)
     - tree, repaired
     - -136.5
     - -36.5
     - -56.3 (SS, before hold repair)
     - not run
     - not run
     - register latency 689.3 to 727.8 ps
   * - mdc_top B, tenth pass, AR gate beside its registers, 71219f8 (full_pass10.rst)
     - tree, repaired
     - -316.3
     - -28.5
     - -50.7 (SS, before hold repair)
     - not run
     - not run
     - register latency 606.0 to 644.7 ps
   * - mdc_top B, tenth pass, global route (full_pass10.rst)
     - global route
     - not reached
     -
     - not reached
     - 23 after 50 iterations
     - not run
     - 949 repeaters at 150 um
   * - mdc_top A, tenth pass, first global route (full_pass10.rst)
     - global route, stopped (RSZ-3006)
     - not reached
     -
     - not reached
     - not recorded
     - not run
     - not kept
   * - mdc_bank, tenth pass, buffer split ECO on a copy of p10 (full_pass10.rst)
     - ECO detailed route, stopped
     - not reached
     -
     - not reached
     -
     - 326 markers
     - not kept
   * - mdc_port, tenth pass, marker reroute on a copy of p10 (full_pass10.rst)
     - ECO detailed route, stopped (M6)
     - not reached
     -
     - not reached
     -
     - not checked
     - not kept
   * - mdc_port p12, tenth pass, M5 straps 2.16 um further in (full_pass10.rst)
     - sign-off
     - -18.7
     - -0.19
     - +2.7 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 69.7% routed, IR 0.66%
   * - mdc_port, eleventh pass, rebuilt at f98aacb's scripts (full_pass11.rst)
     - sign-off
     - -18.7
     - -0.19
     - +2.7 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - p12's figures exactly
   * - mdc_port p13, eleventh pass, setup margin 40 ps (full_pass11.rst)
     - sign-off
     - -16.6
     - -0.22
     - +2.3 (FF)
     - 0
     - pass; slew 356.8 ps at 5 pins
     - not kept
   * - mdc_port p15, eleventh pass, slew limit 130 ps in the flow (full_pass11.rst)
     - sign-off
     - +2.2
     - 0
     - -0.4 (FF, 2 endpoints)
     - 0
     - 0 router markers, drc and lvs pass
     - cell area 2,510.4 um2
   * - mdc_port, eleventh pass, p15 with the launch leaf ECO step, 97ce84c (full_pass11.rst)
     - sign-off, SIGNOFF PASS
     - +3.1
     - 0
     - +0.2 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - IR 0.43% VDD, 0.55% VSS
   * - mdc_bank, eleventh pass, wide nets split from 64 loads, 3095de3 (full_pass11.rst)
     - sign-off
     - -6.4 (output)
     - -0.01
     - +2.1 (FF)
     - 0
     - 0 router markers, drc and lvs pass; slew 327.8 ps at 10 pins
     - 63 split buffers
   * - mdc_bank, eleventh pass, split from 48 loads with the launch leaf ECO step, 927708f (full_pass11.rst)
     - sign-off, SIGNOFF PASS
     - +6.2
     - 0
     - +1.3 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 207 split buffers, IR 0.38% VDD
   * - mdc_top A, eleventh pass, placer step 1.03, partitions before their fixes (full_pass11.rst)
     - tree, repaired
     - -136.1
     - -22.8
     - -34.4 (SS, before hold repair)
     - not ended at landing (50 iterations run)
     - not run
     - placed -36.4 ps; latency 614.1 to 655.9 ps
   * - mdc_top B, eleventh pass, placer step 1.03, partitions before their fixes (full_pass11.rst)
     - tree, repaired
     - -131.3
     - -27.5
     - -56.2 (SS, before hold repair)
     - 7 after 50 iterations
     - not run
     - latency 620.9 to 658.0 ps
   * - mdc_port, twelfth pass, busy-lane notice, ECO to the 6 ps hold margin with late setup swaps, e97cc01 (full_pass12.rst)
     - sign-off, SIGNOFF PASS
     - +7.2
     - 0
     - +3.9 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - IR 0.58% VDD, 0.55% VSS
   * - mdc_bank, twelfth pass, busy lanes and in-order FIFOs, budgets for ret_pop and ret_marked_next, e97cc01 (full_pass12.rst)
     - sign-off, SIGNOFF PASS
     - +0.5
     - 0
     - +4.6 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 29,644 cells after synthesis, IR 0.37% VDD
   * - mdc_top A, twelfth pass, on the signed-off partitions (full_pass12.rst)
     - global route, repairs run again from the saved route
     - -189.9
     - -55.1
     - -44.7 (SS, before hold repair)
     - 0 after 41 iterations (-39.7 ps before repairs)
     - not run
     - placed -105.6 ps
   * - mdc_top B, twelfth pass, on the signed-off partitions (full_pass12.rst)
     - global route, repairs stopped at landing
     - -115.7
     - -29.2
     - -66.3 (SS, before hold repair)
     - 2 after 50 iterations (-784.8 ps before repairs)
     - not run
     - placed -42.8 ps
   * - mdc_bank, thirteenth pass, return-port yield and eight-entry FIFOs, 0f79bda (full_pass13.rst)
     - routed, ECO
     - -28.4 (flow's final report)
     - not kept
     - +4.7 (FF)
     - 0
     - not run
     - 54% at the floorplan; ret_meta output budget missed
   * - mdc_bank, thirteenth pass, registered return selects, ebdd530 and budgets 113707b (full_pass13.rst)
     - sign-off, SIGNOFF FAIL (slack)
     - -10.2
     - 0.0
     - +5.8 (FF)
     - 0
     - drc and lvs pass
     - 31,879 cells, IR 0.37% VDD, 0.45% VSS; reset tree
   * - mdc_port, thirteenth pass, layout of the twelfth pass, f6d09fe (full_pass13.rst)
     - sign-off, SIGNOFF PASS
     - +7.2
     - 0
     - +3.9 (FF)
     - 0
     - drc and lvs pass
     -
   * - mdc_top A, thirteenth pass, first detailed route, repairs on the placement estimate (full_pass13.rst)
     - detailed route, 3 iterations
     - -181.8
     - -131.8
     - -56.8 (FF)
     - 0
     - 304 router markers
     - previous bank abstract and views
   * - mdc_top A, thirteenth pass, repairs on the global route's parasitics, f6d09fe (full_pass13.rst)
     - detailed route, 16 iterations
     - -174.5
     - -49.8
     - -22.6 (FF)
     - 0
     - 33 router markers
     - previous bank abstract and views; 47 hold buffers at partition pins
   * - mdc_bank, fourteenth pass, load limit at the crossbar and ten-entry FIFOs, f4c6f4f, sign-off at 205565a (full_pass14.rst)
     - sign-off, SIGNOFF FAIL (slack)
     - -20.7 (outputs), -18.6 (clean_idle)
     - -0.39
     - +0.6 (FF)
     - 0 (after a second route of every net)
     - drc and lvs pass
     - 33,149 cells, 55.9% at the floorplan, IR 0.41% VDD, 0.38% VSS
   * - mdc_port, fourteenth pass, built again on unchanged RTL, sign-off at 205565a (full_pass14.rst)
     - sign-off, SIGNOFF PASS
     - +7.1
     - 0
     - +4.0 (FF)
     - 0
     - drc and lvs pass
     - 12,318 cells, IR 0.58% VDD, 0.55% VSS
   * - mdc_top A, fourteenth pass, routed bank swapped in before the tree (full_pass14.rst)
     - global route, 50 congestion iterations; repairs stopped (RSZ-0060)
     - -136.6 (after the tree)
     - -34.6
     - -42.5 (FF, after the tree)
     - 0 after 50 iterations
     - not run
     - placed -116.8 ps; with the placed bank abstract 0 after 24 iterations
   * - mdc_top B, fourteenth pass, routed bank swapped in before the tree (full_pass14.rst)
     - detailed route, 0 markers (35 minutes on 13 threads)
     - -308.8 (u_bank1/req_st_meta[22])
     - -45.9
     - -18.3 (FF)
     - 0 after 50 iterations and the repairs
     - 0 router markers, decks not run
     - placed -134.1 ps

   * - mdc_top A, fifteenth pass, repairs from the saved global route with a 12% hold buffer limit, routed, threshold-voltage ECO (full_pass15.rst)
     - sign-off, SIGNOFF FAIL (routing, lvs, slack, electrical, levels), 24 passed
     - -213.1 (u_bank3/ret_lane into u_port/ret_ld0_meta[85])
     - -47.1
     - -2.7 (FF)
     - 0 after the repairs' routes
     - 44 router markers after 16 iterations
     - repaired global route -66.6 ps, routed -212.8 ps; the buffer ECO was stopped (22,372 markers after its first iteration)
   * - mdc_top B, fifteenth pass, threshold-voltage ECO and the wire and hold steps of the buffer ECO (full_pass15.rst)
     - sign-off, SIGNOFF FAIL (slack, electrical, levels), 26 passed
     - -212.1 (u_bank3/ret_lane into u_port/ret_ld0_meta[95])
     - -38.3
     - +7.8
     - 0
     - routing, drc and lvs pass
     - IR 1.10% VDD, 0.97% VSS; 504 inputs over the slew limit; flat timing func slow -331.4 ps
   * - mdc_bank, sixteenth pass, built again on unchanged RTL and flow, sign-off at e8807de (full_pass16.rst)
     - sign-off, SIGNOFF FAIL (slack), 26 passed
     - -18.4 (outputs), -20.9 (clean_idle)
     - -0.28
     - +1.8 (FF)
     - 0 (after a second route of every net)
     - drc and lvs pass
     - 33,149 cells, IR 0.41% VDD, 0.38% VSS; flow's figures as in the fourteenth pass
   * - mdc_port, sixteenth pass, ready rule with ENABLE 0 (N25), e8807de (full_pass16.rst)
     - sign-off, SIGNOFF FAIL (slack), 25 passed
     - -70.7 (req_grant[2] into u_st_queue.head_payload)
     - -8.52
     - +5.0 (FF)
     - 0
     - drc and lvs pass
     - 12,295 cells, IR 0.45% VDD, 0.51% VSS; -71.6 ps after the tree, -73.4 ps at global route
   * - mdc_top A, sixteenth pass, on the sixteenth pass's partitions (full_pass16.rst)
     - clock tree; global route stopped in its 4th congestion iteration
     - -148.0 (after the tree, u_bank3/req_valid[1])
     - -19.0
     - -40.1 (SS), -39.6 (FF), after the tree
     - not reached
     - not run
     - placed -118.0 ps
   * - mdc_top B, sixteenth pass, on the sixteenth pass's partitions (full_pass16.rst)
     - clock tree; global route stopped in its 6th congestion iteration
     - -166.1 (after the tree, u_bank2/req_valid[2])
     - -25.1
     - -62.1 (SS), -50.4 (FF), after the tree
     - not reached
     - not run
     - placed -140.0 ps

The top's first runs used a stand-in abstract for the port strip at the size
that the outline needs (mdc_top_outline.rst), and the last two the real strip. The bench and mutant figures are in the
README and in the commit messages of the testbench.
