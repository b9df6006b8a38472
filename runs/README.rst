Runs
====

Each row is one run of the flow from a clean build folder, named by the
commit whose files it ran. Timing is at SS in func mode with 5% OCV and 35 ps
of setup uncertainty; placement timing uses ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - 853beb3
     - global placement
     - 0 (worst +177)
     - 0
     - not timed
     - not routed
     - not routed
     - 6,880 at the floorplan
     - `01_placement.rst`
   * - 02
     - 3edd1f4
     - global placement
     - 0 (worst +176)
     - 0
     - not timed
     - not routed
     - not routed
     - 6,989 at the floorplan
     - `02_placement.rst`
   * - 03
     - ef487a0
     - detailed route, unfinished
     - +17 at global route
     - 0
     - +5.0 at FF
     - 0
     - 3,566 router markers after pass 2
     - 7,837
     - `03_route.rst`
   * - 04
     - 718909a
     - GDS and the sign-off run in all four modes
     - +36.0 at SS (sign-off)
     - 0
     - -6.6 at FF on 21 endpoints (sign-off)
     - 0
     - 0 router markers; deck: 145 M6.W.2 and 21 V7.M7.EN.1
     - 7,831
     - `04_signoff.rst`
   * - 05
     - cce1823, ECO 26a5fa5
     - GDS after a hold ECO; sign-off in every group: SIGNOFF PASS
     - +36.1 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,840
     - `05_route.rst`
   * - 06
     - 6219194
     - ECO route, stopped at the end of the session; outline off the frozen
       die
     - +20.8 (routed, ECO analysis)
     - 0
     - -6.3 at FF on 2 endpoints (routed, ECO analysis)
     - 0
     - 0 router markers after route
     - not reached
     - `06_route.rst`
   * - 07
     - fc33485
     - one make signoff from an empty build folder: GDS and the sign-off run,
       SIGNOFF FAIL (electrical: one net 0.2 ps over the slew limit)
     - +18.9 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,538
     - `07_signoff.rst`
   * - 07e
     - 7fcce55 on run 07's routed database
     - ECO (one SLVT driver), fill, GDS and the sign-off run: SIGNOFF PASS
     - +18.9 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,538
     - `07_signoff.rst`
   * - 08
     - 75dfaca (release 1.0)
     - one make signoff from an empty build folder: GDS and the sign-off run,
       SIGNOFF PASS; the release run and the views pass on its build
     - +18.9 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,538
     - `08_release.rst`
   * - 09
     - c349cab on run 08's routed database, ECO hold margin 12 ps (trial)
     - ECO with the bounded route (34 delay cells, 686 nets routed, 44,808
       held), fill, GDS and make signoff: SIGNOFF PASS, every project check
       passing
     - +16.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers in one attempt; deck: none beyond the stock rules
     - 7,541
     - `09_eco_route.rst`
   * - 10
     - f9f7f8f
     - one make signoff from an empty build folder with the ECO at 12 ps:
       34 delay cells routed in one bounded attempt, 44,808 nets held;
       SIGNOFF PASS, every project check passing, 4 h 06 min
     - +16.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers in one attempt; deck: none beyond the stock rules
     - 7,541
     - `10_signoff.rst`
   * - 11
     - 6f91cf4, 8ce48fb, 9eb081e
     - make signoff with 78 spare groups: the ECO at 6f91cf4 stopped (a
       bounded route with 4 markers, a whole-die route stuck at 1,402),
       at 8ce48fb 114 delay cells routed in two bounded attempts; SIGNOFF
       FAIL on slew at FF on one net (331.1 ps, 328.7 with SLVT at
       9eb081e), every other check and every project check passing
     - +1.2 (sign-off)
     - 0
     - +8.5 at FF (sign-off)
     - 0
     - 0 router markers after the second bounded attempt; deck: none
       beyond the stock rules
     - 7,712 (1,014 spare cells among them)
     - `11_release.rst`
   * - 12
     - ebf11fe (release 1.1)
     - one make signoff from an empty build folder with the global-route
       repair's slew margin (10%) and 30 ps setup margin: 121 delay cells
       routed in one bounded attempt; SIGNOFF PASS, every project check
       passing, 1 h 56 min
     - +16.3 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0 router markers in one attempt; deck: none beyond the stock rules
     - 7,715 (1,014 spare cells among them)
     - `12_release.rst`
   * - 13
     - 3cc0013 on a copy of run 12's build (trial)
     - release 1.2's metal patch on release 1.1's final database (3 spares,
       11 pins moved, 7 nets routed on M2 to M4 with 45,898 held) and
       release 1.2's sign-off run: SIGNOFF PASS, ``frozen`` with no cell
       changed and M5 to M9 unchanged
     - +16.3 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,715 (3 of the 1,014 spare cells in use)
     - `13_metal_trial.rst`
   * - 14
     - 81f511f (release 1.2; release 1.1 rebuilt)
     - one make signoff from an empty build folder that builds release 1.1
       (equal to run 12 byte for byte, SIGNOFF PASS) and then release
       1.2's metal patch (3 spares, 11 pins moved, 7 nets routed on M2 to
       M4 with 45,898 held) and its sign-off run: SIGNOFF PASS, ``frozen``
       with no cell changed and M5 to M9 unchanged, every project check
       passing on both releases, 2 h 17 min
     - +16.3 (sign-off, both releases)
     - 0
     - +7.8 at FF (sign-off, both releases)
     - 0
     - 0 router markers; deck: none beyond the stock rules
     - 7,715 (3 of the 1,014 spare cells in use in release 1.2)
     - `14_release.rst`
   * - 15a, 15b
     - 68ee005 working tree (trials)
     - release 1.2's final layout re-timed at 1000 ps, then trial
       placements and tree stages of release 2.0 without and with the row
       gates
     - -94.7 (1.2 at 1000 ps); +31.9 and +61.4 after the tree stage
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
     - `15_retime.rst`
   * - 15
     - dce9732
     - detailed route, unfinished: the machine stopped; repeated to global
       route, with trials of the clock tree on its placement
     - -22.78 at global route, after repair
     - not recorded
     - +0.73 at FF at global route
     - 0
     - not routed
     - not recorded
     - `15_tree.rst`
   * - 16
     - 3dd95eb
     - detailed route, unfinished when the work was handed in (release 2.0's
       release run, one make signoff from an empty build folder)
     - +31.6 at global route, after repair
     - 0
     - -8.4 at FF at global route, one scan input
     - 0
     - 21,343 router markers after the first pass, 2,864 after the
       second; the third pass was running
     - not recorded
     - README (Status)
   * - 17
     - 8a8928e, resumed at e354380 and f68da44
     - sign-off (the redirect repair's layout; the RTL then gained one
       gate, so it is not a release)
     - +18.3 at 1000 ps, +129.3 at 1111 ps
     - 0
     - +10.0 at FF
     - 0 at global route (72 with the old layer adjustments)
     - 1 (M2 corner spacing)
     - 8,972.2
     - `17_redirect.rst`
   * - 19
     - 6d4e7f8 (synthesis to placement from run 18 at 7a1e8a9, the same
       inputs)
     - sign-off, failed: slew, clock slew at TT, VSS drop, clock insertion
     - +33.1 at 1000 ps, +144.1 at 1111 ps
     - 0
     - +6.2 at FF
     - 0
     - 0
     - 8,945.6
     - `19_leaves.rst`
   * - 20
     - 87e3579 (run 18's placement)
     - global route, failed
     - +30.7 at the tree stage
     - not timed
     - +5.0 at the tree stage
     - 28 gcells
     - not routed
     - not recorded
     - `23_gated.rst`
   * - 21
     - 8fa611d (run 18's placement)
     - global route's repair, stopped
     - -88.1 at global route, before repair
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
     - `23_gated.rst`
   * - 22
     - 8fa611d, RTL of dc332aa
     - detailed route, stopped
     - +4.2 at global route, after repair
     - not recorded
     - +10.3 at global route
     - 0
     - not routed
     - not recorded
     - `23_gated.rst`
   * - 23
     - 9225f46 to placement, c65ffd9 tree stage, 1ce16f8 on
     - final database; sign-off's power, ir, electrical and slack only
     - -18.5 at sign-off (grade)
     - -46.7 (4 endpoints)
     - not recorded
     - 1 gcell before repair, 0 after
     - 0 router markers
     - not recorded
     - `23_gated.rst`
   * - 24
     - 6d3e2a4 to floorplan, a07d00e to detailed route, b3f064a on
     - sign-off, both configurations: the VSS drop open (2.73% / 2.45%)
     - +22.5 at sign-off (grade), +133.5 at 900 MHz
     - 0
     - +9.7 at sign-off
     - 0
     - 0 router markers, DRC clean
     - 8,815.9
     - `24_flush_first.rst`
