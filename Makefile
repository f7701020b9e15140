SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

THREADS ?= 8
FLOW := build/flow
RESULTS := $(FLOW)/results
LOGS := $(FLOW)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

# synthesis
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(FLOW)/reports \
  OBJECTS_DIR=$(FLOW)/objects NUM_CORES=$(THREADS)

$(RESULTS)/1_synth.v: $(RTL) design.json flow/config.mk $(SDC)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@

# floorplan, scan replacement, power grid and placement
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/load.tcl flow/rc.tcl $(SDC)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(RESULTS)/3_scan.odb: $(RESULTS)/2_floorplan.odb flow/scan.tcl flow/load.tcl flow/rc.tcl
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(RESULTS)/4_pdn.odb: $(RESULTS)/3_scan.odb flow/pdn.tcl flow/load.tcl flow/rc.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(RESULTS)/5_place.odb: $(RESULTS)/4_pdn.odb flow/place.tcl flow/load.tcl flow/rc.tcl $(SDC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(FLOW)/reports/5_place_%.txt: $(RESULTS)/5_place.odb flow/timing.tcl $(SDC)
	MODE=$* $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/5_place_$*.log

.PHONY: synth floorplan place
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/5_place.odb $(FLOW)/reports/5_place_func.txt $(FLOW)/reports/5_place_shift.txt

# scan stitching
$(RESULTS)/5_2_stitch.odb: $(RESULTS)/5_place.odb flow/stitch.tcl flow/load.tcl flow/rc.tcl $(SDC)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/5_2_stitch.log

$(RESULTS)/5_2_stitch.v $(RESULTS)/5_2_stitch_chains.txt: $(RESULTS)/5_2_stitch.odb ;

# The shift check reads the stitched netlist unless SCAN_NETLIST names a later one.
SCAN_NETLIST ?= $(RESULTS)/5_2_stitch.v

.PHONY: stitch check-scan-shift check-scan-shift-fault
stitch: $(RESULTS)/5_2_stitch.odb

check-scan-shift: $(SCAN_NETLIST) $(RESULTS)/5_2_stitch_chains.txt
	SCAN_NETLIST=$(SCAN_NETLIST) scripts/check_scan_shift.sh

# With the scan input of one flop in the middle of chain 2 tied low in a copy of the
# netlist, the shift check must fail on chain 2 and pass the other seven.
check-scan-shift-fault: $(SCAN_NETLIST) $(RESULTS)/5_2_stitch_chains.txt
	mkdir -p build/scan/fault
	flop=$$(awk '$$1 == 2 && $$2 >= 700 && $$3 ~ /^_[0-9]+_$$/ {print $$3; exit}' $(RESULTS)/5_2_stitch_chains.txt); \
	  echo "tying the scan input of $$flop low"; \
	  sed "/ $$flop (/,/;$$/ s/\.SCD([^)]*)/.SCD(1'b0)/" $(SCAN_NETLIST) > build/scan/fault/netlist.v
	! cmp -s $(SCAN_NETLIST) build/scan/fault/netlist.v
	if SCAN_NETLIST=build/scan/fault/netlist.v SCAN_OUT=build/scan/fault scripts/check_scan_shift.sh; then \
	  echo "check-scan-shift passed a broken chain"; exit 1; fi
	grep -q '^scan: chain 2 length [0-9]*: [0-9]* of [0-9]* bits wrong' build/scan/fault/sim.log
	test "$$(grep -c '^scan: chain [0-9] length [0-9]*: pattern of' build/scan/fault/sim.log)" -eq 7
	echo "check-scan-shift failed on chain 2 alone, as it must"

# clock trunks and tree
CTS_TCL := flow/cts.tcl flow/trunk.tcl flow/trunk_plan.tcl flow/load.tcl flow/rc.tcl

$(RESULTS)/6_cts.odb: $(RESULTS)/5_2_stitch.odb $(CTS_TCL) $(SDC)
	CTS_INPUT=$(RESULTS)/5_2_stitch.odb QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(RESULTS)/6_1_tree.odb: $(RESULTS)/6_cts.odb ;

# The tree checks read the clock tree database unless CLOCK_TREE_DB names a later one, and
# the routed parasitics when CLOCK_TREE_SPEF names them.
CLOCK_TREE_DB ?= $(RESULTS)/6_cts.odb
CLOCK_TREE_SPEF ?=

.PHONY: cts check-clock-tree check-clock-tree-fault check-gated-share check-gated-share-fault
cts: $(RESULTS)/6_cts.odb

check-clock-tree: $(CLOCK_TREE_DB) flow/trunk_plan.tcl
	DATABASE=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF) $(OPENROAD) scripts/check_clock_tree.tcl

# A plan that puts the ZOOM gate 0.3 ns later than built must fail on that gate alone.
check-clock-tree-fault: $(CLOCK_TREE_DB) flow/trunk_plan.tcl
	mkdir -p build/cts/fault
	awk '/drives \{gate u_gate_zoom/ {$$NF = sprintf("%.2f", $$NF + 0.3)} {print}' \
	  flow/trunk_plan.tcl > build/cts/fault/trunk_plan.tcl
	! cmp -s flow/trunk_plan.tcl build/cts/fault/trunk_plan.tcl
	if DATABASE=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF) PLAN=build/cts/fault/trunk_plan.tcl \
	  $(OPENROAD) scripts/check_clock_tree.tcl > build/cts/fault/check.log 2>&1; then \
	  echo "check-clock-tree passed a gate 0.3 ns off its plan"; exit 1; fi
	grep -q '^clock tree: FAIL clk_core gate zoom arrival' build/cts/fault/check.log
	test "$$(grep -c '^clock tree: FAIL' build/cts/fault/check.log)" -eq 1
	echo "check-clock-tree failed on the moved gate alone, as it must"

check-gated-share: $(CLOCK_TREE_DB)
	DATABASE=$(CLOCK_TREE_DB) $(OPENROAD) scripts/check_gated_share.tcl

# At a limit of 99% the share check must fail on both clocks.
check-gated-share-fault: $(CLOCK_TREE_DB)
	mkdir -p build/cts/fault
	if DATABASE=$(CLOCK_TREE_DB) SHARE_LIMIT=99 $(OPENROAD) scripts/check_gated_share.tcl \
	  > build/cts/fault/share.log 2>&1; then \
	  echo "check-gated-share passed at a limit of 99%"; exit 1; fi
	test "$$(grep -c '^gated share: FAIL' build/cts/fault/share.log)" -eq 2
	echo "check-gated-share failed at a limit of 99%, as it must"

# routing, fill and hand-off
$(RESULTS)/7_1_global.odb: $(RESULTS)/6_cts.odb flow/global_route.tcl flow/load.tcl flow/rc.tcl $(SDC)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/7_1_global.log

$(RESULTS)/7_route.odb: $(RESULTS)/7_1_global.odb flow/route.tcl
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# repair on the extracted wires, routed again incrementally
$(RESULTS)/7_2_extract_slow.spef: $(RESULTS)/7_route.odb flow/extract.tcl flow/load.tcl flow/rc.tcl
	EXTRACT_DB=$(RESULTS)/7_route.odb EXTRACT_PREFIX=$(RESULTS)/7_2_extract \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_2_extract.log

$(RESULTS)/7_2_extract_fast.spef: $(RESULTS)/7_2_extract_slow.spef ;

$(RESULTS)/7_2_eco.odb: $(RESULTS)/7_route.odb $(RESULTS)/7_2_extract_slow.spef flow/eco.tcl flow/detour.tcl flow/load.tcl flow/rc.tcl $(SDC)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_2_eco.log

# a second round on the first round's own extraction
$(RESULTS)/7_3_extract_slow.spef: $(RESULTS)/7_2_eco.odb flow/extract.tcl flow/load.tcl flow/rc.tcl
	EXTRACT_DB=$(RESULTS)/7_2_eco.odb EXTRACT_PREFIX=$(RESULTS)/7_3_extract \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/7_3_extract.log

$(RESULTS)/7_3_extract_fast.spef: $(RESULTS)/7_3_extract_slow.spef ;

$(RESULTS)/7_3_eco.odb: $(RESULTS)/7_2_eco.odb $(RESULTS)/7_3_extract_slow.spef flow/eco.tcl flow/detour.tcl flow/load.tcl flow/rc.tcl $(SDC)
	ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_3_eco.log

$(RESULTS)/final.odb: $(RESULTS)/7_3_eco.odb flow/finish.tcl flow/load.tcl flow/rc.tcl $(SDC)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final_slow.spef $(RESULTS)/final_typ.spef \
  $(RESULTS)/final_fast.spef: $(RESULTS)/final.odb ;

# The technology file finds its LEFs relative to the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

$(FLOW)/objects/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map

# The macros' layouts hold empty bit-cell placeholders, which the merge may leave empty. A
# missing LEF costs the layout its vias with only a warning, so any other warning stops here.
$(RESULTS)/final.gds: $(RESULTS)/final.def $(FLOW)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tipton_rdd -rd in_def=$(RESULTS)/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FLOW)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/8_gds.log
	if grep -i 'warn' $(LOGS)/8_gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e "purpose 'BLOCKAGE'"; then \
	  echo "gds: the merge warned"; exit 1; fi

# pictures
# The congestion map is read from the global-route database, which keeps the last route's
# usage of every routing cell.
$(FLOW)/reports/8_layout.png: $(RESULTS)/final.odb flow/pictures.tcl
	PICTURE=layout $(OPENROAD) flow/pictures.tcl 2>&1 | tee $(LOGS)/8_pictures_layout.log

$(FLOW)/reports/7_congestion.csv: $(RESULTS)/7_1_global.odb flow/pictures.tcl
	PICTURE=congestion $(OPENROAD) flow/pictures.tcl 2>&1 | tee $(LOGS)/7_pictures_congestion.log

$(FLOW)/reports/7_congestion_outlines.txt: $(FLOW)/reports/7_congestion.csv ;

doc/layout.png: $(FLOW)/reports/8_layout.png
	cp $< $@

doc/congestion.png: $(FLOW)/reports/7_congestion.csv $(FLOW)/reports/7_congestion_outlines.txt \
  scripts/congestion_png.py
	python3 scripts/congestion_png.py $(FLOW)/reports/7_congestion.csv \
	  $(FLOW)/reports/7_congestion_outlines.txt $@

.PHONY: pictures
pictures: doc/layout.png doc/congestion.png

# hand-off views
# Each corner and mode is written in a session of its own, and the functional session of a
# corner writes its timing model too.
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typ fast

$(VIEWS)/tipton_rdd_%.lib $(VIEWS)/tipton_rdd_func_%.sdc: $(RESULTS)/final.odb $(RESULTS)/final_%.spef \
  flow/views.tcl $(SDC)
	CORNER=$* MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_func_$*.log

$(VIEWS)/tipton_rdd_shift_%.sdc: $(RESULTS)/final.odb $(RESULTS)/final_%.spef flow/views.tcl $(SDC)
	CORNER=$* MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_shift_$*.log

$(VIEWS)/tipton_rdd.lef $(RESULTS)/final_logical.v $(RESULTS)/final_physical.v &: $(RESULTS)/final.odb \
  scripts/abstract.tcl
	$(OPENROAD) scripts/abstract.tcl 2>&1 | tee $(LOGS)/9_abstract.log

# The committed views are the abstract, the timing models and the constraints at the ports.
# signoff compares them with the built ones, so they are copied in after each final layout.
COMMITTED_VIEWS := $(VIEWS)/tipton_rdd.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tipton_rdd_$(corner).lib \
    $(VIEWS)/tipton_rdd_func_$(corner).sdc $(VIEWS)/tipton_rdd_shift_$(corner).sdc)

.PHONY: views-commit pin-table pin-table-fault abstract-fault
views-commit: $(COMMITTED_VIEWS)
	mkdir -p views
	cp $(COMMITTED_VIEWS) views/

# The pins are placed at the floorplan, so the placed database gives the final table.
PIN_DB ?= $(RESULTS)/5_place.odb
pin-table: $(PIN_DB) scripts/pin_table.tcl doc/interface.rst
	DATABASE=$(PIN_DB) $(OPENROAD) scripts/pin_table.tcl

# A port left out of a copy of the interface reference must stop the pin table.
pin-table-fault: $(PIN_DB) scripts/pin_table.tcl doc/interface.rst
	mkdir -p $(FLOW)/fault
	sed '/^   \* - ``scan_out``$$/,+5d' doc/interface.rst > $(FLOW)/fault/interface.rst
	! cmp -s doc/interface.rst $(FLOW)/fault/interface.rst
	if INTERFACE=$(FLOW)/fault/interface.rst PIN_TABLE=$(FLOW)/fault/pin_table.inc DATABASE=$(PIN_DB) \
	  $(OPENROAD) scripts/pin_table.tcl > $(FLOW)/fault/pin_table.log 2>&1; then \
	  echo "pin-table passed a port missing from the interface reference"; exit 1; fi
	grep -q '^pin_table: FAIL, scan_out is missing from the interface reference$$' $(FLOW)/fault/pin_table.log
	echo "pin-table failed on the missing port alone, as it must"

# In a copy of the database, a VDD strap on TopMetal2 and acq_valid's pin moved 5 um in from
# the south edge must each stop the abstract. So must the antenna figures, with the standard
# cells' LEF left out of the files that give them, and with acq_channel[0]'s wiring removed.
ABSTRACT_DB ?= $(RESULTS)/final.odb
abstract-fault: $(ABSTRACT_DB) scripts/abstract.tcl
	mkdir -p $(FLOW)/fault
	printf '%s\n' 'read_db $(ABSTRACT_DB)' \
	  'set block [ord::get_db_block]' \
	  'set swire [lindex [[$$block findNet VDD] getSWires] 0]' \
	  'odb::dbSBox_create $$swire [[ord::get_db_tech] findLayer TopMetal2] 100000 100000 110000 300000 STRIPE' \
	  'set bterm [$$block findBTerm acq_valid]' \
	  'set box [lindex [[lindex [$$bterm getBPins] 0] getBoxes] 0]' \
	  'set layer [$$box getTechLayer]' \
	  'set corners [list [$$box xMin] [expr {[$$box yMin] + 5000}] [$$box xMax] [expr {[$$box yMax] + 5000}]]' \
	  'odb::dbBPin_destroy [lindex [$$bterm getBPins] 0]' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  'odb::dbBox_create $$bpin $$layer {*}$$corners' \
	  '$$bpin setPlacementStatus FIRM' \
	  'write_db $(FLOW)/fault/abstract.odb' > $(FLOW)/fault/abstract_edit.tcl
	$(OPENROAD) $(FLOW)/fault/abstract_edit.tcl > $(FLOW)/fault/abstract_edit.log 2>&1
	if DATABASE=$(FLOW)/fault/abstract.odb NETLISTS=$(FLOW)/fault VIEWS=$(FLOW)/fault \
	  $(OPENROAD) scripts/abstract.tcl > $(FLOW)/fault/abstract.log 2>&1; then \
	  echo "abstract passed a TopMetal2 shape and a pin off the edge"; exit 1; fi
	grep '^abstract: FAIL' $(FLOW)/fault/abstract.log
	grep -q '^abstract: FAIL (the block draws on TopMetal2; acq_valid joins 0.0000 of 0.1092 um2 of gate and 0.0000 of 0.0000 um2 of diffusion by Metal5; acq_valid is inside on Metal2)' \
	  $(FLOW)/fault/abstract.log
	echo "abstract failed on the TopMetal2 strap and the moved pin, off its wire, as it must"
	if ANTENNA_LEFS="$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_*.lef)" \
	  DATABASE=$(ABSTRACT_DB) NETLISTS=$(FLOW)/fault VIEWS=$(FLOW)/fault \
	  $(OPENROAD) scripts/abstract.tcl > $(FLOW)/fault/abstract_antenna.log 2>&1; then \
	  echo "abstract passed without the standard cells' antenna figures"; exit 1; fi
	grep -q '^abstract: FAIL (acq_channel\[0\] reaches sg13g2_[a-z0-9_]*/A, which has no antenna figures;' \
	  $(FLOW)/fault/abstract_antenna.log
	echo "abstract failed without the standard cells' antenna figures, as it must"
	printf '%s\n' 'read_db $(ABSTRACT_DB)' \
	  'odb::dbWire_destroy [[[ord::get_db_block] findNet {acq_channel[0]}] getWire]' \
	  'write_db $(FLOW)/fault/abstract_wire.odb' > $(FLOW)/fault/abstract_wire_edit.tcl
	$(OPENROAD) $(FLOW)/fault/abstract_wire_edit.tcl > $(FLOW)/fault/abstract_wire_edit.log 2>&1
	if DATABASE=$(FLOW)/fault/abstract_wire.odb NETLISTS=$(FLOW)/fault VIEWS=$(FLOW)/fault \
	  $(OPENROAD) scripts/abstract.tcl > $(FLOW)/fault/abstract_wire.log 2>&1; then \
	  echo "abstract passed an input pin cut off from its gate"; exit 1; fi
	grep -q '^abstract: FAIL (acq_channel\[0\] has no routed wire; acq_channel\[0\] joins 0.0000 of 0.1092 um2 of gate' \
	  $(FLOW)/fault/abstract_wire.log
	echo "abstract failed on the input pin cut off from its gate, as it must"

# The committed abstract in a test top: OpenROAD's antenna check must see the gate behind an
# input pin, so that a long line of the top's into it breaks the ratio and a short one does
# not. A copy of the abstract without its antenna figures must fail.
.PHONY: check-abstract-antenna check-abstract-antenna-fault
check-abstract-antenna: views/tipton_rdd.lef tests/abstract/antenna_top.tcl
	mkdir -p $(FLOW)
	$(OPENROAD) tests/abstract/antenna_top.tcl > $(FLOW)/antenna_top.log 2>&1; \
	  grep -E '^(abstract_antenna|Error)' $(FLOW)/antenna_top.log; \
	  grep -q '^abstract_antenna: PASS' $(FLOW)/antenna_top.log

check-abstract-antenna-fault: views/tipton_rdd.lef tests/abstract/antenna_top.tcl
	mkdir -p $(FLOW)/fault
	grep -v ANTENNA views/tipton_rdd.lef > $(FLOW)/fault/bare.lef
	! cmp -s views/tipton_rdd.lef $(FLOW)/fault/bare.lef
	if LEF=$(FLOW)/fault/bare.lef $(OPENROAD) tests/abstract/antenna_top.tcl \
	  > $(FLOW)/fault/antenna_top.log 2>&1; then \
	  echo "the test top passed an abstract without antenna figures"; exit 1; fi
	grep -q '^abstract_antenna: FAIL (the 900 um line into acq_channel\[0\] gave 0 violating nets, not 1)' \
	  $(FLOW)/fault/antenna_top.log
	echo "the test top failed the abstract without antenna figures, as it must"

.PHONY: global_route route eco finish gds views signoff
global_route: $(RESULTS)/7_1_global.odb
route: $(RESULTS)/7_route.odb
eco: $(RESULTS)/7_3_eco.odb
finish: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds
views: $(COMMITTED_VIEWS) $(RESULTS)/final.gds $(RESULTS)/final.v $(RESULTS)/final_logical.v \
  $(RESULTS)/final_physical.v $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/final_$(corner).spef)

include scripts/eco.mk
include scripts/eco2.mk

# The command judges each release's layout, release 1.0 and the ECOs of releases 1.1 and 1.2,
# side by side, and the project's own checks follow on each final netlist and layout, each
# printing its own result line. Every step runs even when one before it failed.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-xprop-final check-scan-shift check-outline check-clock-tree check-gated-share \
  check-latency check-tm2 check-em check-antenna-strict gate-slacks
OWN_SETTINGS := SCAN_NETLIST=$(RESULTS)/final.v CLOCK_TREE_DB=$(RESULTS)/final.odb \
  CLOCK_TREE_SPEF=$(RESULTS)/final_slow.spef EM_IR=$(SIGNOFF_OUT)/ir EM_DB=$(RESULTS)/final.odb \
  ANTENNA_GDS=$(RESULTS)/final.gds ANTENNA_THREADS=$(THREADS)

signoff: $(RESULTS)/final.gds $(RESULTS)/final.odb views eco-views $(ECO_RESULTS)/final.odb $(ECO)/design.json \
  eco2-views $(ECO2_RESULTS)/final.odb $(ECO2)/design.json
	@failed=0; \
	signoff run signoff/tipton_rdd_eco.toml -j 5 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > build/signoff-eco.log 2>&1 & eco=$$!; \
	signoff run signoff/tipton_rdd_eco2.toml -j 5 $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) \
	  > build/signoff-eco2.log 2>&1 & eco2=$$!; \
	if signoff run signoff/tipton_rdd.toml -j 5 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); then \
	  echo "signoff: the command passed on release 1.0"; \
	else \
	  echo "signoff: the command failed on release 1.0"; failed=1; \
	fi; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step $(OWN_SETTINGS); then \
	    echo "signoff: $$step passed"; \
	  else \
	    echo "signoff: $$step failed"; failed=1; \
	  fi; \
	done; \
	if wait $$eco; then \
	  cat build/signoff-eco.log; echo "signoff: the command passed on release 1.1"; \
	else \
	  cat build/signoff-eco.log; echo "signoff: the command failed on release 1.1"; failed=1; \
	fi; \
	for step in $(ECO_OWN_CHECKS) eco-wires; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "signoff: $$step passed"; \
	  else \
	    echo "signoff: $$step failed"; failed=1; \
	  fi; \
	done; \
	if wait $$eco2; then \
	  cat build/signoff-eco2.log; echo "signoff: the command passed on release 1.2"; \
	else \
	  cat build/signoff-eco2.log; echo "signoff: the command failed on release 1.2"; failed=1; \
	fi; \
	for step in $(ECO2_OWN_CHECKS) eco2-wires; do \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "signoff: $$step passed"; \
	  else \
	    echo "signoff: $$step failed"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Clock arrivals of the final layout at the slow, typical and fast corners, each corner in a
# session of its own, for the integration notes' clock tables. It judges nothing.
.PHONY: clock-report
clock-report: $(RESULTS)/final.odb $(foreach corner,slow typ fast,$(RESULTS)/final_$(corner).spef)
	for corner in slow typ fast; do \
	  CORNER=$$corner DATABASE=$(RESULTS)/final.odb SPEF=$(RESULTS)/final_$$corner.spef \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW)/reports/clock_$$corner.txt 2>&1 || exit 1; \
	  grep '^clock report:' $(FLOW)/reports/clock_$$corner.txt; \
	done

# Size and SHA-256 of each built view that is not committed, for the release notes. The GDS
# stream carries its build time, so its sum belongs to one build.
RELEASE_FILES := final.gds final.v final_logical.v final_physical.v final_slow.spef \
  final_typ.spef final_fast.spef
.PHONY: release-files
release-files: views
	@cd $(RESULTS) && for file in $(RELEASE_FILES); do \
	  echo "release: $$file $$(stat -c %s $$file) bytes sha256 $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done

# Setup and hold slack at each regional gate's enable, read from the whole sign-off run.
.PHONY: gate-slacks
gate-slacks:
	python3 scripts/gate_slacks.py $(SIGNOFF_OUT)

# checks
.PHONY: bench early check-floorplan check-floorplan-fault model ci

bench:
	signoff run signoff/tipton_rdd.toml --only lock,design,bench -j 2 --out build/signoff/bench

# The bench's error-injection and coverage runs, for CI.
.PHONY: mutants
mutants:
	signoff run signoff/tipton_rdd.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/mutants

early: $(RESULTS)/5_place.odb
	signoff run signoff/tipton_rdd.toml --early $(RESULTS)/5_place.odb -j $(THREADS) --out build/signoff/early

check-floorplan: $(RESULTS)/5_place.odb
	PLACED=$(RESULTS)/5_place.odb GLOBAL=$(RESULTS)/5_1_global.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# One macro turned by 90 degrees must make the floorplan check fail on its orientation.
check-floorplan-fault: $(RESULTS)/5_place.odb
	mkdir -p $(FLOW)/fault
	printf '%s\n' 'read_db $(RESULTS)/5_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock] && [string match *u_rob_hi* [$$inst getName]]} {' \
	  '    $$inst setPlacementStatus PLACED' \
	  '    $$inst setOrient R90' \
	  '    $$inst setPlacementStatus FIRM' \
	  '  }' \
	  '}' \
	  'write_db $(FLOW)/fault/rotated.odb' > $(FLOW)/fault/rotate.tcl
	$(OPENROAD) $(FLOW)/fault/rotate.tcl
	if PLACED=$(FLOW)/fault/rotated.odb GLOBAL=$(RESULTS)/5_1_global.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/fault/check.log 2>&1; then \
	  echo "check-floorplan passed a rotated macro"; exit 1; fi
	grep -q 'orientation: FAIL' $(FLOW)/fault/check.log
	echo "check-floorplan failed on the rotated macro, as it must"

model:
	$(MAKE) -C model

# Each step runs even when an earlier one failed, and prints its own result line.
CI_STEPS := mutants-both eco2-mutants eco-bench-on-release-1.0 eco-bench-on-release-1.0-fault \
  eco2-check-reset-rules eco2-check-reset-rules-on-release-1.1 eco2-check-reset-rules-fault eco2-check-xprop \
  eco2-check-latency probe-survivors probe-survivors-fault check-xprop check-xprop-fault check-latency check-latency-fault check-latency-sizes \
  check-record-end check-reset-rules check-bench-small-mean-fault check-bench-idle-fault check-bench-core-reset-fault \
  check-abstract-antenna check-abstract-antenna-fault \
  place early check-floorplan check-floorplan-fault check-outline check-outline-fault
ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "ci: $$step failed in $$((SECONDS - start)) s"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# own checks
include scripts/checks.mk
include scripts/layout_checks.mk
