Back-end runs
=============

Each row is one run of the back end. WNS
and TNS are setup slack at the slow corner, and hold is the worst hold slack
at either corner (before the tree, with ideal clocks, at placement), all in
nanoseconds. TNS adds the func clocks. Overflow counts global-routing edges,
DRC counts the detailed router's markers, and area is the standard-cell and
macro area in um2 (fill left out). A run that decided something has its own
record, linked in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`place_01`, a701e88
     - placement
     - -1.470
     - -1,125.7
     - -0.70
     - not run
     - not run
     - 1,917,395
   * - :doc:`place_02`, e5e764f
     - placement
     - -2.078
     - -814.8
     - not read
     - not run
     - not run
     - not read
   * - :doc:`place_03`, 21904bb
     - placement
     - -0.925
     - -214.7
     - -0.57
     - not run
     - not run
     - 2,003,907
   * - :doc:`place_04`, f4d3efd
     - placement
     - -0.142
     - -4.5
     - -0.56
     - not run
     - not run
     - 1,997,729
   * - :doc:`place_05`, 0a2f4e6
     - placement (CI)
     - -0.658
     - -2.6
     - -0.57
     - not run
     - not run
     - 1,997,704
   * - :doc:`cts_01`, intermediate netlist
     - clock tree and repair
     - -1.556
     - -498
     - -0.030
     - not run
     - not run
     - not read
   * - :doc:`route_1_reorder_crossings`, first tree database
     - global route, stopped
     - not read
     - not read
     - not read
     - 297
     - not run
     - not read
   * - :doc:`route_2_trial_floorplan`, trial copy
     - GDS and a whole sign-off run
     - -4.731
     - -3,057
     - -0.125
     - 0
     - 0
     - not read
   * - :doc:`place_06`, 0b5f694
     - placement
     - -0.188
     - -0.56
     - -0.56
     - not run
     - not run
     - 1,997,143
   * - :doc:`cts_02`, 0b5f694
     - clock tree and repair
     - -0.351
     - -0.74
     - +0.030
     - not run
     - not run
     - 2,105,201
   * - :doc:`place_07`, c311df1
     - placement (CI)
     - -0.106
     - -0.89
     - -0.59
     - not run
     - not run
     - 2,004,043
   * - :doc:`route_3_full_flow`, 6d95dc2
     - GDS, post-route repair
     - -1.652
     - -101.1
     - +0.03
     - 0
     - 0
     - 2,112,386
   * - :doc:`signoff_01`, routed layout of route 3
     - whole sign-off run
     - -1.652
     - -101.1
     - +0.029
     - 0
     - 0
     - 2,112,386
   * - :doc:`route_4_frozen_global`, bd39fcc
     - global route, stopped
     - -0.141
     - -0.31
     - +0.05
     - 0
     - not run
     - not read
   * - :doc:`route_5_frozen_full`, 318e508
     - GDS, post-route ECO
     - +0.047 (ECO view)
     - 0
     - +0.051
     - 0
     - 0
     - 2,168,301
   * - :doc:`signoff_02`, routed layout of route 5
     - whole sign-off run
     - +0.063
     - 0
     - +0.038
     - 0
     - 0
     - 2,168,301
   * - :doc:`route_6_clock_fixes`, ba0c31b, with sign-off 3
     - GDS and a whole sign-off run
     - -0.040
     - -0.068
     - +0.049
     - 0
     - 0
     - 2,168,809
   * - :doc:`route_7_eco_margins`, 08c2c3e, with sign-off 4
     - ECO again, GDS and a whole sign-off run
     - -0.039
     - -0.045
     - +0.038
     - 0
     - 0
     - 2,168,852
   * - :doc:`route_8_eco_rounds`, 9c74be2
     - second ECO round, GDS; sign-off 5 not finished
     - +0.084 (own run)
     - 0
     - +0.051 (ECO view)
     - 0
     - 0
     - 2,169,052
   * - :doc:`route_9_clock_detours`, 333669a, with sign-off 6
     - ECO with detour repeaters, GDS and a whole sign-off run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`release_01`, cc16169, route 9
     - release run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`clean_01`, 08041a2, clean checkout
     - every stage and a whole sign-off run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`antenna_01`, 3ed5e51, route 9
     - abstract with antenna figures; strict antenna deck on the GDS
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`release_02`, 3ed5e51, route 9
     - release run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`clean_02`, 3ed5e51, clean checkout
     - every stage and a whole sign-off run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`mutants_01`, ac24544 to 068be39
     - mutants runs (patience, idle-value checks) and the survivor probe
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`signoff_03`, 628a224, route 9
     - whole sign-off run, Sign-off 7 (release 1.0)
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`release_03`, 628a224, route 9
     - release run (release 1.0)
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,169,917
   * - :doc:`eco_01`, 4f02f58, route 9
     - release 1.1: functional ECO, incremental route, finish, GDS and views
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,170,821
   * - :doc:`signoff_04`, 4f02f58, ECO 1
     - whole sign-off run, Sign-off 8 (release 1.1)
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,170,821
   * - :doc:`clean_03`, 4f02f58, clean checkout
     - both releases' layouts rebuilt; release 1.0's whole sign-off run
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,170,821
   * - :doc:`clean_04`, 802ad5b, clean checkout
     - both releases' layouts rebuilt; both whole sign-off runs (release 1.1's: SIGNOFF OPEN, mutants and goals open)
     - +0.090
     - 0
     - +0.048
     - 0
     - 0
     - 2,170,821
   * - :doc:`eco_02`, 1d45368, ECO 1
     - release 1.2: ECO of the reset crossings, incremental route, finish, GDS and views
     - +0.085
     - 0
     - +0.047
     - 0
     - 0
     - 2,171,632
   * - :doc:`signoff_05`, 1d45368, ECO 2
     - whole sign-off run, Sign-off 9 (release 1.2: SIGNOFF OPEN, mutants open)
     - +0.085
     - 0
     - +0.047
     - 0
     - 0
     - 2,171,632
