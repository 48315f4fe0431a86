Run table
=========

Each row is one run of the flow or of the sign-off command that decided
something. WNS and TNS are setup slack at SS with OCV, uncertainty, scan
flops and clock gates, on ideal clocks before the tree for placement runs
and from the sign-off run on extracted parasitics for full-1; hold is
before any hold repair for placement runs; overflow is global routing's
total on M1 to M7. full-1 routed with 0 detailed-routing markers and
failed 14 DRC markers of one rule (first-pass.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
     - Cells
     - Record
   * - synth-l4
     - working tree, 2026-12-22 21:16
     - synthesis, LANES = 4
     -
     -
     -
     -
     - 12,533.5
     - 100,824
     - lanes.rst
   * - synth-l2
     - working tree, 2026-12-22 22:05
     - synthesis, LANES = 2
     -
     -
     -
     -
     - 9,135.9
     - 70,875
     - lanes.rst
   * - place-l4
     - working tree, 2026-12-22 22:02
     - placement, LANES = 4
     - -471.7
     - -1,278,847
     - -40.8
     - not recorded
     - 15,692.2
     - 127,506
     - place-first.rst
   * - place-l2
     - 2d0e184
     - placement, LANES = 2
     - -413.0
     - -482,679
     - -40.4
     - 0
     - 11,541.5
     - 87,082
     - place-first.rst
   * - place-l2b
     - 3946e02 with the flow scripts of the next commit
     - placement, LANES = 2
     - -508.8
     - -496,829
     - -40.5
     - 0
     - 11,453.3
     - 85,545
     - place-first.rst
   * - synth-l2c
     - 6f887c1 with the flow of f333873
     - synthesis, LANES = 2
     - +70.2 (zero wire load)
     - 0
     -
     -
     - 9,419.7
     - 72,784
     - place-closure.rst
   * - place-l2c
     - 6f887c1 with the flow of f333873
     - placement with setup repair
     - -62.0
     - -692.5
     - -46.7
     - 0
     - 10,766.3
     - 77,746
     - place-closure.rst
   * - place-l2d
     - f333873
     - placement with setup repair
     - -1.8
     - -1.8
     - -47.5
     - 0
     - 10,759.3
     - 78,068
     - place-closure.rst
   * - full-1
     - f333873 to place, cd38d00 after it
     - GDS and full sign-off
     - -183.7
     - -46,750
     - -94.2 (SS), -83.2 (FF)
     - 0
     - 11,630.3
     - 87,163
     - first-pass.rst
   * - t1
     - dbd0fb2 to f85d666 (trials)
     - tree built and balanced on full-1's stitched database, no repair
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - t2
     - f85d666 with leaf-ordered links (trial)
     - tree stage with repair and the route stage's global-route repair on full-1's stitched database; stopped ahead of detailed routing
     - -131.3 (global route)
     -
     - 2.2 (FF, global route)
     - 0
     - 11,302.1 (tree stage)
     - 82,180 (tree stage)
     - closure.rst
   * - e1
     - f85d666 (trial)
     - ECO threshold swaps on full-1's routed database
     - -112.8
     - -14,734
     - -94.2 (SS), -83.2 (FF)
     -
     -
     -
     - closure.rst
   * - full-2
     - 77e65d6, clean checkout, make signoff
     - GDS and full sign-off; own checks in part
     - -52.0
     - -1,838
     - -2.8 (SS), -7.0 (FF)
     - 0
     - 11,479.2 (tree stage)
     - 84,445 (tree stage)
     - closure.rst
   * - rel1
     - 48aa7f0, clean checkout, resumed at 267b3d8 at the tree stage; make signoff
     - GDS, full sign-off, own checks and views
     - -88.0 (sign-off, an unmeetable reset endpoint); -50.7 on register paths
     - -2,391 (-2,215 on register paths)
     - +15.6 (SS), -7.0 (FF)
     - 0
     - 11,551.2
     - 85,209
     - closure.rst
   * - rel2base
     - 3956735, clean checkout, make signoff THREADS=6 (trial)
     - tree stage; stopped at the start of routing
     - -74.4 (tree stage)
     - -6,376 (tree stage)
     - +21.4 (SS), +9.9 (FF) (tree stage)
     -
     - 11,479.2 (tree stage)
     - 84,445 (tree stage)
     - closure.rst
   * - rel2
     - a08be74, clean checkout, make signoff
     - GDS, full sign-off, own checks
     - -77.8
     - -5,070
     - +1.4 (SS), -20.1 (FF)
     - 0
     - 11,526.2
     - 84,893
     - closure.rst
   * - rel3
     - 9d7caaf, clean checkout, make signoff THREADS=12; ECO onward at dbc0844
     - GDS, full sign-off, own checks and views (release 1.0)
     - -50.1
     - -1,999
     - +15.5 (SS), -2.4 (FF)
     - 0
     - 11,583.0
     - 85,600
     - release-1.0.rst
   * - rel4
     - c6c02ff, clean checkout (028fb56 to the tree), make signoff THREADS=8
     - GDS, full sign-off, own checks (their damaged inputs and the scan shift stopped)
     - -87.1
     - -2,356
     - -6.4 (SS), -24.9 (FF)
     - 0
     - 11,880.8
     - 88,211
     - closure.rst
   * - rel5
     - c7d8ecb, make signoff THREADS=8 from the route stage on rel4's tree database (clock nets on M5 to M7)
     - GDS, full sign-off, views, own checks
     - -21.9
     - -142
     - +8.1 (SS), +2.2 (FF)
     - 0
     - 11,768.7
     - 86,767
     - closure.rst
   * - rel6
     - e7b881f, clean checkout, make signoff THREADS=8
     - route stage, stopped by EST-0104 in the setup repair after the useful-skew moves
     -
     -
     -
     - 0
     -
     -
     - closure.rst
   * - rel7
     - 3eeb248, clean checkout, make signoff THREADS=8 (useful skew, slew repair after setup repair, scan inputs' own hold margin)
     - GDS, full sign-off, views, own checks
     - -16.9
     - -65
     - +6.6 (SS), -3.1 (FF)
     - 0
     - 11,585.0
     - 84,278
     - closure.rst
   * - rel7b
     - d4f8d35, make final from the ECO stage on copies of rel7's stages to the route, then signoff run --only parasitics,slack,electrical,clocks,routing,drc,lvs,equiv
     - GDS, the sign-off checks named
     - -16.9
     - -65
     - +6.6 (SS), +2.1 (FF)
     - 0
     -
     -
     - closure.rst
   * - trial8
     - 3d6a690, the route stage alone on rel7's tree database, four threads (stopped after the global-route repair)
     - global-route repair
     - -29.6 (global route)
     -
     - +1.7 (FF, global route)
     - 0
     -
     -
     - closure.rst
   * - rel8
     - 3d6a690, clean checkout, make signoff THREADS=8, stopped in the route stage and resumed there on fa149f6 (route stage only)
     - GDS, full sign-off, views, own checks
     - -11.4
     - -26.5
     - +21.3 (SS), +2.1 (FF)
     - 0
     - 11,596.6
     - 84,435
     - closure.rst
   * - trial9
     - the ECO of 4e48a98 (its skew and slew swaps; the commit changed only comments after the trial), the ECO, its apply session and the final stage on rel8's routed database, eight threads, then signoff run --only slack,clocks,electrical
     - GDS, the sign-off checks named
     - +2.0
     - 0
     - +2.1 (FF)
     - 0
     -
     -
     - closure.rst
   * - trial9b
     - 3a0dc24 (the ECO's balance step for cfg_clk and the SRAM taps), as trial9 at four threads, then the design-figures and stage-paths scripts
     - GDS, the sign-off checks named, two own checks
     - +2.0
     - 0
     - +2.1 (FF)
     - 0
     -
     -
     - closure.rst
   * - rel9
     - 4e48a98, clean checkout, make signoff THREADS=8, uninterrupted
     - GDS, full sign-off, views, own checks
     - +2.0
     - 0
     - +21.3 (SS), +2.1 (FF)
     - 0
     - 11,596.6
     - 84,435
     - closure.rst
   * - rel9b
     - 65d49f8 (the ECO of 3a0dc24), clean clone with links to rel9's stages up to the route, make final THREADS=8, signoff run --only parasitics, make views check-views update-views
     - GDS, views
     - +2.0
     - 0
     - +2.1 (FF)
     - 0
     -
     -
     - closure.rst
   * - rel10
     - 9a1bdac, clean checkout on a new machine, make signoff THREADS=8, uninterrupted; SIGNOFF PASS
     - GDS, full sign-off, views, own checks
     - +2.0
     - 0
     - +21.3 (SS), +2.1 (FF)
     - 0
     - 11,596.6
     - 84,435
     - closure.rst
   * - trial10
     - route stage of 9a1bdac with the SRAM taps chosen again on the global route (the step now behind ROUTE_SRAM_TAPS=1), from rel10's tree database, then detailed route, ECO and design figures, 8 threads
     - ECO (no final stage, no sign-off)
     - +2.4 (ECO's extraction; +0.1 at global route)
     - 0
     - +14.6 (SS), +2.0 (FF)
     - 0
     -
     -
     - closure.rst
   * - trial11
     - f1440cd, clean clone, make cts THREADS=8; read with the shift constraints holding test_mode alone
     - tree
     -
     -
     - scan_en -78.0 (FF)
     -
     -
     -
     - closure.rst
   * - rel11
     - 5bc507b, clean checkout, make signoff THREADS=12 CPUS=1-12, stopped after the final stage because its ECO had given back the setup repair
     - GDS (no views); SIGNOFF FAIL on the final database, 25 passed
     - -49.4 (sign-off; -47.9 on the ECO's extraction, -44.9 at global route)
     - -113.6
     - -4.1 (FF, one scan input); +15.8 (SS)
     - 0
     - 11,569.7
     - 83,999
     - closure.rst
   * - rel11c
     - 476e33f, clean clone, build/ holding copies of rel11's stages up to the route, make final THREADS=8 CPUS=7-14
     - ECO (stopped in its sixth skew round at the end of the session)
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - rel12, ECO 1
     - 766f7b8, clean clone, build/ holding copies of rel11c's stages up to the route, make final THREADS=12 CPUS=1-12
     - GDS
     - -47.9 (ECO's extraction; 54 of 58 skew moves undone)
     - -113.6
     - +2.0 (FF, enables held; the one scan input left mended by 3 delay cells)
     - 0
     -
     -
     - closure.rst
   * - rel12, ECO 2
     - 9f62f61 (undo counts scan inputs below 0 ps; reference registers held, constraints read again), same clone
     - ECO
     - -13.5 (constraints read again; -4.2 after the first pass on the stale reference)
     - -22.1
     - +2.0 (FF)
     - 0
     -
     -
     - closure.rst
   * - rel12, rebuffer a and b
     - ba881ed to e82d8b0 (rebuffer stage: extraction in its own session, nets on paths below 2 ps, then below 0 ps)
     - rebuffer (first try: router broke, crash)
     - -39.9 and -35.9 (index_copy[4]'s repeater chain split)
     - -158.7 and -112.8
     - +2.0 (FF)
     - 0
     -
     -
     - closure.rst
   * - rel12
     - 094734f (rebuffer: swaps first, nets of at most four loads feeding no buffer), same clone; views committed in c183957, signoff run --record and the own checks there; SIGNOFF PASS
     - GDS, sign-off, views, own checks
     - +0.3
     - 0
     - +2.0 (FF), +6.6 (TT, SS)
     - 0
     - 11,570.2
     - 84,004
     - closure.rst
   * - rel12b
     - af3baa7, clean clone, build/ holding rel12's stages to final, make signoff THREADS=12 CPUS=1-12, uninterrupted; SIGNOFF PASS
     - views, full sign-off, own checks
     - +0.3
     - 0
     - +2.0 (FF), +6.6 (TT, SS)
     - 0
     - 11,570.2
     - 84,004
     - closure.rst

Cells after placement count every placed standard cell but taps, including
the port and repair buffers and the scan flops.
