RESULTS ?= build/flow/results
LAYOUT_OUT := build/own
PYTHON_EXE ?= python3
OUTLINE_DB ?= $(RESULTS)/5_1_global.odb
TM2_GDS ?= $(RESULTS)/final.gds
EM_IR ?= build/signoff/full/ir
EM_DB ?= $(RESULTS)/final.odb
ANTENNA_GDS ?= $(RESULTS)/final.gds
ANTENNA_THREADS ?= 4

.PHONY: check-outline check-outline-fault check-tm2 check-tm2-fault check-em check-em-fault \
  check-antenna-strict check-antenna-strict-fault

check-outline: $(OUTLINE_DB)
	GLOBAL=$(OUTLINE_DB) openroad -exit -no_init -threads 2 scripts/check_outline.tcl

check-tm2: $(TM2_GDS)
	$(PYTHON_EXE) scripts/check_tm2.py $(TM2_GDS)

check-em: $(EM_DB)
	openroad -python -exit scripts/check_em.py $(EM_IR) $(EM_DB)

check-antenna-strict: $(ANTENNA_GDS) scripts/check_antenna_strict.py
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_GDS) tipton_rdd $(LAYOUT_OUT)/antenna-strict \
	  $(ANTENNA_THREADS)

# A core one row short must fail the 2:1 outline, and an outline two 2:1 steps smaller must
# fail the utilization, since one step already moves it by twice the tolerance.
check-outline-fault: $(OUTLINE_DB)
	mkdir -p $(LAYOUT_OUT)/outline-fault
	printf '%s\n' 'read_db $(OUTLINE_DB)' \
	  'set block [ord::get_db_block]' \
	  'set row [[[lindex [$$block getRows] 0] getSite] getHeight]' \
	  'set core [$$block getCoreArea]' \
	  'set die [$$block getDieArea]' \
	  '$$block setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMax] - $$row}]]' \
	  '$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [$$die xMax] [expr {[$$die yMax] - $$row}]]' \
	  'write_db $(LAYOUT_OUT)/outline-fault/shorter.odb' \
	  '$$block setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [expr {[$$core xMax] - 4 * $$row}] [expr {[$$core yMax] - 2 * $$row}]]' \
	  '$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] - 4 * $$row}] [expr {[$$die yMax] - 2 * $$row}]]' \
	  'write_db $(LAYOUT_OUT)/outline-fault/smaller.odb' > $(LAYOUT_OUT)/outline-fault/resize.tcl
	openroad -exit -no_init -threads 2 $(LAYOUT_OUT)/outline-fault/resize.tcl > $(LAYOUT_OUT)/outline-fault/resize.log 2>&1
	for outline in shorter smaller; do \
	  if GLOBAL=$(LAYOUT_OUT)/outline-fault/$$outline.odb openroad -exit -no_init -threads 2 scripts/check_outline.tcl \
	    > $(LAYOUT_OUT)/outline-fault/$$outline.log 2>&1; then \
	    echo "check-outline passed the $$outline outline"; exit 1; fi; \
	  grep '^check_outline: FAIL' $(LAYOUT_OUT)/outline-fault/$$outline.log; \
	done
	grep -q '^check_outline: FAIL (core not 2:1, die not 2:1' $(LAYOUT_OUT)/outline-fault/shorter.log
	grep -q '^check_outline: FAIL (utilization off 52%)' $(LAYOUT_OUT)/outline-fault/smaller.log
	echo "check-outline failed on a core one row short and on an outline two steps small, as it must"

# Six TopMetal2 pairs go into a copy of the GDS: a wide pair, a wide and a narrow line, and
# a ring joining two wide straps, each 3 um apart over 100 um, which break TM2.bR, then a
# wide pair 5 um apart, a pair 4.9 um wide and a wide pair that runs 40 um, which don't.
check-tm2-fault: $(TM2_GDS)
	mkdir -p $(LAYOUT_OUT)/tm2-fault
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(134, 0)); \
	  [shapes.insert(db.DBox(*box)) for box in [ \
	    (100, 100, 106, 200), (109, 100, 115, 200), \
	    (600, 100, 606, 200), (609, 100, 611, 200), \
	    (500, 100, 506, 200), (509, 100, 515, 200), (500, 94, 515, 100), \
	    (200, 100, 206, 200), (211, 100, 217, 200), \
	    (300, 100, 304.9, 200), (307.9, 100, 312.8, 200), \
	    (400, 100, 406, 140), (409, 100, 415, 140)]]; \
	  layout.write(sys.argv[2])' $(TM2_GDS) $(LAYOUT_OUT)/tm2-fault/pairs.gds
	if $(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_OUT)/tm2-fault/pairs.gds > $(LAYOUT_OUT)/tm2-fault/check.log; then \
	  echo "check-tm2 passed TopMetal2 lines that break TM2.bR"; exit 1; fi
	cat $(LAYOUT_OUT)/tm2-fault/check.log
	grep -q '^check_tm2: FAIL, .* 13 shapes on TopMetal2 .* 3 TM2.bR markers' $(LAYOUT_OUT)/tm2-fault/check.log
	echo "check-tm2 failed on the three pairs that break TM2.bR and on no other, as it must"

# In copies of the current files, one TopVia1 array of VDD carries 20 mA, several times what
# its cuts may carry at 1.4 mA each, and one line of VDD is cut short.
check-em-fault: $(EM_DB)
	rm -rf $(LAYOUT_OUT)/em-fault
	mkdir -p $(LAYOUT_OUT)/em-fault/over $(LAYOUT_OUT)/em-fault/short
	cp $(EM_IR)/*.current.csv $(LAYOUT_OUT)/em-fault/over/
	cp $(EM_IR)/*.current.csv $(LAYOUT_OUT)/em-fault/short/
	awk -F, -v OFS=, '$$1 == "Metal5" && $$4 == "TopMetal1" && !done { $$7 = "2.000e-02"; done = 1 } 1' \
	  $(EM_IR)/VDD.current.csv > $(LAYOUT_OUT)/em-fault/over/VDD.current.csv
	awk -F, -v OFS=, 'NR == 2 { NF = 3 } 1' $(EM_IR)/VDD.current.csv > $(LAYOUT_OUT)/em-fault/short/VDD.current.csv
	for copy in over short; do \
	  if openroad -python -exit scripts/check_em.py $(LAYOUT_OUT)/em-fault/$$copy $(EM_DB) \
	    > $(LAYOUT_OUT)/em-fault/$$copy.log 2>&1; then \
	    echo "check-em passed the $$copy copy"; exit 1; fi; \
	  grep '^check_em: FAIL' $(LAYOUT_OUT)/em-fault/$$copy.log; \
	done
	grep -q '^check_em: FAIL, .* worst [0-9.]* of the DC limit on VDD TopVia1 (20.0000 mA in [0-9]* cuts' $(LAYOUT_OUT)/em-fault/over.log
	grep -q '^check_em: FAIL, .*VDD.current.csv line 2 not read' $(LAYOUT_OUT)/em-fault/short.log
	echo "check-em failed on a TopVia1 stack over its limit and on a line cut short, as it must"

# A GDS of one inverter whose input carries a Metal2 line of 400 x 0.27 um through a Via1,
# with no diode, so its cumulative ratio is about 450 against 200, must fail the check.
check-antenna-strict-fault: scripts/check_antenna_strict.py
	mkdir -p $(LAYOUT_OUT)/antenna-strict-fault
	$(PYTHON_EXE) -c 'import os, sys, klayout.db as db; \
	  layout = db.Layout(); \
	  layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"); \
	  top = layout.create_cell("antenna_fault"); \
	  top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans())); \
	  top.shapes(layout.layer(19, 0)).insert(db.DBox(0.37, 1.59, 0.56, 1.78)); \
	  top.shapes(layout.layer(10, 0)).insert(db.DBox(0.32, 1.55, 400.32, 1.82)); \
	  layout.write(sys.argv[1], db.SaveLayoutOptions())' $(LAYOUT_OUT)/antenna-strict-fault/antenna_fault.gds
	if $(PYTHON_EXE) scripts/check_antenna_strict.py $(LAYOUT_OUT)/antenna-strict-fault/antenna_fault.gds \
	  antenna_fault $(LAYOUT_OUT)/antenna-strict-fault 1 > $(LAYOUT_OUT)/antenna-strict-fault/check.log; then \
	  echo "check-antenna-strict passed an inverter input on a long Metal2 line"; exit 1; fi
	cat $(LAYOUT_OUT)/antenna-strict-fault/check.log
	grep -q '^check_antenna_strict: FAIL, [1-9][0-9]* markers in antenna_fault' $(LAYOUT_OUT)/antenna-strict-fault/check.log
	echo "check-antenna-strict failed on the inverter input on a long Metal2 line, as it must"
