Runs
====

Every run of the tile and the top that decided something, in order. Slacks are at SS with 5%
OCV and the setup uncertainty of the constraints, with ideal clocks before the clock tree.
Areas are standard-cell areas. Runs after placement have no routing yet, so overflow is the
global placement's density overflow and no DRC count exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis
     - tile
     - synthesis
     - -56 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,784
     - ``synthesis.rst``
   * - First synthesis
     - top
     - synthesis
     - +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,181
     - ``synthesis.rst``
   * - Unfenced, no setup repair
     - tile
     - detailed placement
     - -46.8
     - -735.7
     - not reported
     - 0.099
     - n/a
     - not kept
     - ``tile_placement.rst``
   * - Unfenced, setup repair
     - tile
     - detailed placement
     - +12.7
     - 0
     - not reported
     - 0.099
     - n/a
     - 12,229
     - ``tile_placement.rst``
   * - Engines fenced north to south
     - tile
     - detailed placement
     - +15.8
     - 0
     - +7.3
     - 0.097
     - n/a
     - 12,196
     - ``tile_placement.rst``
   * - Fenced, RTL with ranked ACS sources
     - tile
     - detailed placement
     - +12.3
     - 0
     - +8.5
     - 0.097
     - n/a
     - 12,100
     - ``tile_placement.rst``
   * - Top, strips 10.8 and 21.6 um
     - top
     - detailed route, stopped
     - not extracted
     - n/a
     - n/a
     - 67 to 125 gcell edges
     - 63,068 after two passes
     - not kept
     - ``top_route.rst``
   * - Top, strips 21.6 and 32.4 um
     - top
     - routed and extracted
     - +25.3
     - 0
     - +5.0
     - 0
     - 0
     - 3,904
     - ``top_route.rst``
   * - Tile routed, signals on M1 to M6
     - tile
     - signed off, FAIL
     - +37.2
     - 0
     - +5.2
     - 0
     - 1
     - 12,379
     - ``tile_route.rst``
   * - Tile routed on M2 to M6, hold ECO
     - tile
     - routed and extracted
     - +35.3
     - 0
     - +11.2
     - 0
     - 0
     - 12,413
     - ``tile_route.rst``
   * - Top, first sign-off run (layout, timing, decks, logic)
     - top
     - sign-off, layout and timing groups
     - +33.2
     - 0
     - +5.2
     - 0
     - 8 (inside the stale tile)
     - 3,904
     - ``top_signoff.rst``
   * - Tile, whole sign-off run with --record
     - tile
     - signed off, every check passed but a stale pending row
     - +35.3
     - 0
     - +11.2
     - 0
     - 0
     - 12,413
     - ``tile_route.rst``
   * - Top rebuilt against the final tile, sign-off in groups
     - top
     - routed, extracted, sign-off groups
     - +20.2
     - 0
     - +6.5
     - 0
     - not run yet
     - 3,445
     - ``top_signoff.rst``
   * - Top, whole sign-off run on the first grid
     - top
     - every check passed, failing only on stale pending rows
     - +20.2
     - 0
     - +6.5
     - 0
     - 0 (422 windows)
     - 3,445
     - ``top_signoff.rst``
   * - First grid on the stronger virus, power and IR only
     - top
     - IR 2.28% against 1.6%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,445
     - ``activity.rst``
   * - Clean make signoff, tile (commit 77004cf)
     - tile
     - SIGNOFF PASS
     - +40.0
     - 0
     - +9.9
     - 0
     - 0
     - 12,401
     - ``closure.rst``
   * - Clean make signoff, top (run again from a9d77f7 on the same build)
     - top
     - SIGNOFF PASS
     - +5.7
     - 0
     - +4.0
     - 0
     - 0 (422 windows)
     - 3,424
     - ``closure.rst``
   * - Clock ECO on the closure build's routed top
     - top
     - SIGNOFF PASS
     - +24.0
     - 0
     - +8.8
     - 0
     - 0 (422 windows)
     - 3,424
     - ``top_eco.rst``
   * - Release 1.0, clean make signoff of commit 3136cb0
     - tile
     - SIGNOFF PASS, then PASS with --release
     - +40.0
     - 0
     - +9.9
     - 0
     - 0 (47 windows)
     - 12,401
     - ``release.rst``
   * - Release 1.0, clean make signoff of commit 3136cb0
     - top
     - SIGNOFF PASS, then PASS with --release
     - +24.0
     - 0
     - +8.8
     - 0
     - 0 (422 windows)
     - 3,424
     - ``release.rst``
   * - Release 1.1, clean make signoff of commit 3191b18
     - tile
     - SIGNOFF PASS, then PASS with --release
     - +43.9
     - 0
     - +10.8
     - 0
     - 0 (47 windows)
     - 12,399
     - ``release.rst``
   * - Release 1.1, clean make signoff of commit 3191b18
     - top
     - SIGNOFF PASS, then PASS with --release
     - +25.4
     - 0
     - +12.9
     - 0
     - 0 (422 windows)
     - 3,496
     - ``release.rst``
   * - Release 1.1, DRC with four more seeds on the release GDS
     - tile
     - drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (five draws, 151 of 231 windows)
     - 12,399
     - ``drc_draws.rst``
   * - Release 1.1, DRC with four more seeds on the release GDS
     - top
     - drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (five draws, 1,233 of 2,107 windows)
     - 3,496
     - ``drc_draws.rst``
   * - ECO 1, tile, slicer of three chained compares
     - tile
     - routed (ECO stage)
     - -2.3 (global route estimate)
     - -6.1
     - +12.2 (FF, estimate)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - ECO 1, tile, old clock leaves
     - tile
     - routed, extracted
     - +27.2
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 12,681
     - ``eco1.rst``
   * - ECO 1, tile, sign-off (ee81ca1)
     - tile
     - sign-off, SIGNOFF PASS
     - +39.9
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 12,577
     - ``eco1.rst``
   * - Spacing rule on the patch's nets (scratch copy of the ECO stage)
     - tile
     - detailed route, stopped after 13 rounds
     - n/a (249 endpoints under the 20 ps repair margin at global route)
     - n/a
     - n/a
     - 0
     - 9,772
     - n/a
     - ``eco1.rst``
   * - Routing again after the ECO, variant clocks (18 clock nets; ``make eco1-reroute-trial``, router's timing, 4c98cc9's build)
     - tile
     - detailed route
     - +27.6 (ECO 1 as routed: +31.2)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - Routing again after the ECO, variant coupled (335 nets; ``make eco1-reroute-trial``, router's timing, 4c98cc9's build)
     - tile
     - detailed route
     - +16.9 (ECO 1 as routed: +31.2)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - Routing again after the ECO, variant wide (335 nets, clocks wider; ``make eco1-reroute-trial``, router's timing, 4c98cc9's build)
     - tile
     - detailed route
     - +19.3 (ECO 1 as routed: +31.2)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - ECO 1 clocked without touching a branch (removed registers' sites reused, leaf buffer on a quiet leaf; scratch copy, 0ec1abd's build)
     - tile
     - sign-off timing and frozen, electrical failed (22 scan-enable pins over the slew limit)
     - +38.7 (router's timing +28.8)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - ECO 1 with RVT gates within 46 ps made LVT (0ec1abd's build)
     - tile
     - detailed route
     - router's timing +31.0 (as routed: +31.2)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - ECO 1 with gates within 46 ps made SLVT (d673f0f, working build)
     - tile
     - sign-off, SIGNOFF PASS (29 checks)
     - +52.4 (router's timing +40.1)
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 12,577
     - ``eco1.rst``
   * - Release 1.2, tile, ``--release`` (872395f, fresh clone)
     - tile
     - sign-off, SIGNOFF PASS
     - +39.9
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 12,577
     - ``release.rst``
   * - Release 1.2, top, ``--release`` (872395f, fresh clone)
     - top
     - sign-off, SIGNOFF FAIL (frozen, tool row)
     - +25.4
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,496
     - ``release.rst``
   * - Release 1.2, tile, ``--release`` (ed4a7e1, fresh clone, second build)
     - tile
     - sign-off, SIGNOFF PASS
     - +52.4
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 12,577
     - ``release.rst``
   * - Release 1.2, top, ``--release`` (ed4a7e1, fresh clone, second build)
     - top
     - sign-off, SIGNOFF FAIL (frozen, tool row)
     - +25.4
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 3,496
     - ``release.rst``
   * - Release 1.2, DRC with twelve more seeds on the release GDS
     - tile
     - drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (thirteen draws, 210 of 231 windows)
     - 12,577
     - ``drc_draws.rst``
   * - Release 1.2, DRC with seven more seeds on the release GDS
     - top
     - drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (eight draws, 1,563 of 2,107 windows)
     - 3,496
     - ``drc_draws.rst``
   * - Release 1.3, first layout on the max-log tile (commit 5c07ca8)
     - tile
     - route
     - +4.4
     - 0
     - +12.5
     - 0
     - 0
     - about 26,000
     - ``maxlog.rst``
   * - Release 1.3, first layout on the max-log tile (commit 5c07ca8)
     - top
     - route
     - +7.9
     - 0
     - +12.0 (flat)
     - 0
     - 0
     - n/a
     - ``maxlog.rst``
   * - Release 1.3, three clock trees on the first placement
     - tile
     - clock tree
     - -25.7 to -47.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``maxlog.rst``
   * - Release 1.3 build, both modes in every stage (commit 24fe60a)
     - tile
     - route
     - +18.3
     - 0
     - +12.0
     - 0
     - 0
     - 26,065
     - ``maxlog.rst``
   * - Release 1.3 build, both modes in every stage (commit 24fe60a)
     - top
     - route
     - +13.9
     - 0
     - +12.5
     - 0
     - 0
     - 344,116 with tiles
     - ``maxlog.rst``
   * - Release 1.3 build, tile sign-off
     - tile
     - sign-off
     - +33.2
     - 0
     - +12.1
     - 0
     - 0 (default draw)
     - 25,925
     - ``maxlog.rst``
   * - Release 1.3 build, top checks in two runs with --only (commit 4f6c3be)
     - top
     - sign-off
     - -3.7 (one endpoint)
     - -3.7
     - +12.0
     - 0
     - 0 (default draw, 818 of 4,087 windows)
     - n/a
     - ``maxlog.rst``
   * - Release 1.3, top with the north VDD entry strap restored (delay lines left in the west)
     - top
     - route, then sign-off slack
     - -5.2 (sign-off, one clock gate)
     - -5.2
     - +12.7
     - 0
     - 0
     - n/a
     - ``release13_top.rst``
   * - Release 1.3, delay lines moved east (two layouts)
     - top
     - global route
     - n/a
     - n/a
     - n/a
     - 2,048 and 1,024 edges
     - n/a
     - n/a
     - ``release13_top.rst``
   * - Release 1.3, delay lines held at the channel between the rows
     - top
     - route
     - -167.6 (after ECO repair)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``release13_top.rst``
   * - Release 1.3, eleven entry pairs, BUFx6f chain heads, 45 ps ECO margin (commit 4d8a127)
     - top
     - route
     - +43.2
     - 0
     - +12.9
     - 0
     - 0
     - 344,213 with tiles
     - ``release13_top.rst``
   * - Release 1.3, SLVT trunk and tile tree (commit b05f692), top sign-off slack trial
     - top
     - route, then sign-off slack
     - -2.3 (sign-off, smp_valid into the beat gate)
     - -2.3
     - n/a
     - 0
     - n/a
     - n/a
     - ``release13_clock.rst``
   * - Release 1.3, clean make signoff of commit b81e962
     - tile
     - sign-off, SIGNOFF OPEN (size, goals)
     - +34.0
     - 0
     - +11.9
     - 0
     - 0 (90 of 450 windows)
     - 25,226
     - ``release13_signoff.rst``
   * - Release 1.3, clean make signoff of commit b81e962
     - top
     - sign-off, SIGNOFF OPEN (levels, goals)
     - +30.0
     - 0
     - +12.2
     - 0
     - 0 (818 of 4,087 windows)
     - 343,304 with tiles
     - ``release13_signoff.rst``
   * - Release 1.3, clean make signoff of commit 7ee9f68 (drawn virus, same layout)
     - tile
     - sign-off, SIGNOFF OPEN (size, goals)
     - +34.0
     - 0
     - +11.9
     - 0
     - 0 (90 of 450 windows)
     - 25,226
     - ``release13_signoff.rst``
   * - Release 1.3, clean make signoff of commit 7ee9f68 (drawn virus, same layout)
     - top
     - sign-off, SIGNOFF OPEN (levels, goals)
     - +30.0
     - 0
     - +12.2
     - 0
     - 0 (818 of 4,087 windows)
     - 343,304 with tiles
     - ``release13_signoff.rst``
