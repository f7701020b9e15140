"""Antenna ratios of a GDS by a stricter form of the kit's KLayout antenna deck.

The kit's deck clears a gate's net of every ratio once a diode of more than 0.16 um2 joins
the net at any layer, so a gate that collects charge on a lower metal, while its driver joins
only through a higher one, passes. This check derives a deck from the kit's, at run time and
in the output folder, that clears a ratio only where the diode joins at or below the layer
that the ratio is taken on, runs it on the GDS, and fails on any marker. The derived deck is
not kept in the repository.

Usage: check_antenna_strict.py GDS TOPCELL OUT_DIR THREADS
"""
import os
import re
import subprocess
import sys

import klayout.rdb as rdb

gds, topcell, out, threads = sys.argv[1:5]
# KLayout reads the report's path from the deck's folder, so every path is made absolute.
gds = os.path.abspath(gds)
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")


def fail(reason):
    print(f"check_antenna_strict: FAIL, {reason}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"no GDS at {gds}")
if not os.path.isfile(kit_deck):
    fail(f"no antenna deck at {kit_deck}")
with open(kit_deck) as handle:
    text = handle.read()

# Each change must apply where it is meant to, or the deck is not the one this check knows.
changes = [
    ("the diode flag is never set", r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    ("each ratio's net also reads the diodes", r"\{ var =>", '{ "d" => diode, var =>', 1),
    ("a ratio is cleared only by a diode that joins at its layer",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    ("the deck reads its rule files from the kit", r"(?m)^ *script_dir = .*$",
     "script_dir = " + repr(decks), 1),
]
for what, pattern, replacement, expected in changes:
    text, count = re.subn(pattern, replacement, text)
    if count != expected:
        fail(f"the kit's deck changed: '{what}' applied {count} times, not {expected}")
deck = os.path.join(out, "antenna_strict.drc")
with open(deck, "w") as handle:
    handle.write(text)

report = os.path.join(out, "antenna_strict.lyrdb")
log = os.path.join(out, "antenna_strict.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
           "-rd", f"report={report}", "-rd", f"threads={threads}"]
try:
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3 * 3600).returncode
except subprocess.TimeoutExpired:
    fail(f"KLayout did not end within 3 hours (see {log})")
if status != 0:
    fail(f"KLayout ended with status {status} (see {log})")
with open(log) as handle:
    if "Executing rule Ant." not in handle.read():
        fail(f"the log names no antenna rule (see {log})")
if not os.path.isfile(report):
    fail(f"KLayout wrote no report (see {log})")

database = rdb.ReportDatabase("")
database.load(report)
categories = []
markers = 0
for category in database.each_category():
    count = category.num_items()
    markers += count
    categories.append((category.name(), count))
if not categories:
    fail(f"the report lists no rule (see {report})")
over = ", ".join(f"{name} {count}" for name, count in categories if count)
if markers:
    fail(f"{markers} markers in {topcell} ({over}); report {report}")
print(f"check_antenna_strict: PASS, no marker in {topcell} over {len(categories)} rules "
      f"({', '.join(name for name, _ in categories)})")
