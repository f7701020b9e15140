Clean build 3: make signoff of release 1.1
==========================================

``make signoff THREADS=8`` in a fresh clone of 4f02f58, the release 1.1
commit, with an empty build folder. ``make signoff`` now builds route 9
(release 1.0) first, then release 1.1's ECO from route 9's final database,
and runs both configurations' whole sign-off runs side by side, each followed
by the project's checks on its layout. The run shared the machine with
Sign-off 8, the strict antenna deck on ECO 1 and a CI run for its first two
hours.

=========================================  ===========
step                                       minutes
=========================================  ===========
synthesis to detailed route                75
two ECO rounds with their extractions      43
finish, GDS and views                      9
release 1.1: copy, synthesis and ECO       21
release 1.1: finish, GDS and views         11
release 1.0's sign-off run                 71
whole ``make signoff``                     not recorded (still running)
=========================================  ===========

Release 1.0
-----------

It rebuilt route 9 (:doc:`route_9_clock_detours`) again. The final netlists
(``final.v``, ``final_logical.v``, ``final_physical.v``) equal those of the
build that Sign-off 6 and 7 judged, and so have the SHA-256 sums that
doc/release.rst gives; the SPEF files equal that build's but for their
``*DATE`` line; the GDS has the same size; and every built LEF, Liberty and
SDC view equals the committed one in views/.

Its whole sign-off run gave release 1.0's verdict again: SIGNOFF OPEN, 30
checks passed, mutants open, record 17 of 17 against runs/signoff.csv. Of the
project's checks on its layout, four-state, scan shift, outline, clock tree,
gated share, latency, TopMetal2 and electromigration passed; the strict
antenna deck was still running when this record was written.

Release 1.1
-----------

The copy, its synthesis and the cone file equal those of the build of ECO 1
(:doc:`eco_01`). The ECO stage printed the same lines, and its layout is the
same: the final DEF is equal byte for byte, the netlists equal, the SPEF
files equal but for their ``*DATE`` line, the scan chain file equal, and every
built LEF, Liberty and SDC view equals the committed one in views/eco/. The
ECO's list of cells holds the same cells, with the removed ones in another
order.

Release 1.1's sign-off run, started beside release 1.0's, stopped at once:
every check but lock and rebuilt ended in an error, ``design: there is no
file build/eco/design.json``. The configuration names the patched copy's
design file, which only ``make eco-source`` wrote, and ``make signoff`` did not
ask for it; the development build had it from an earlier ``make eco-source``.
802ad5b makes ``make signoff`` depend on it. The layout that the run would
have judged is the one that Sign-off 8 judged (:doc:`signoff_04`), equal byte
for byte in its DEF, so the configuration's verdict on it stands, but no clean
``make signoff`` has yet given it. A clean build of 802ad5b is the next run.
