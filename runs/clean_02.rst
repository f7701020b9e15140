Clean build 2: make signoff with the antenna figures in the abstract
====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
3ed5e51, with an empty build folder. That commit adds the antenna figures to
the abstract (:doc:`antenna_01`); every later commit keeps its flow,
constraints, views and sign-off configuration, and adds the strict antenna
deck to the project's checks, which was then run in the same clone at
40cba6a. The run shared the machine with a release run and a CI run for its
first 40 minutes.

=========================================  ===========
step                                       minutes
=========================================  ===========
synthesis to detailed route                58
two ECO rounds with their extractions      33
finish, GDS and views                      7
sign-off run                               48
the project's checks                       3
whole ``make signoff``                     149
=========================================  ===========

It rebuilt route 9 (:doc:`route_9_clock_detours`) again. The final netlists
(``final.v``, ``final_logical.v``, ``final_physical.v``) have the SHA-256 sums
that doc/release.rst gives, the SPEF files equal route 9's but for their
``*DATE`` line, and every built LEF, Liberty and SDC view equals the committed
one, the abstract with its antenna figures among them (rebuilt, 10 of 10).
The sign-off run gave Sign-off 6's verdict, 103 of its 104 figures equal
(``rtl_simulation_s`` differs), the same runs/signoff.csv, and the project's
checks printed the same result lines as on route 9.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       28 of 28 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  macros       19 of 19 items passed
   PASS  sdc          25 of 25 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  power        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tipton_rdd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   signoff: the command passed
   signoff: check-xprop-final passed
   signoff: check-scan-shift passed
   signoff: check-outline passed
   signoff: check-clock-tree passed
   signoff: check-gated-share passed
   signoff: check-latency passed
   signoff: check-tm2 passed
   signoff: check-em passed
   signoff: gate-slacks passed

After the run the clone was brought to 40cba6a, which adds the strict
antenna deck to the project's checks, and ``make check-antenna-strict`` ran on
the clean build's GDS in 25 minutes:

.. code-block:: text

   check_antenna_strict: PASS, no marker in tipton_rdd over 31 rules (Ant.a, Ant.c, Ant.b_Metal1, ..., Ant.g, Ant.h, Ant.i)
