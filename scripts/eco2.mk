ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_RUN := $(ECO2)/run
ECO2_FLOW := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_FLOW)/results
ECO2_LOGS := $(ECO2_FLOW)/logs
ECO2_PATCHES := $(sort $(wildcard eco/1.2/*.patch))

.PHONY: eco2-source eco2-synth eco2-layout eco2-finish eco2-gds eco2-views eco2-views-commit

# patched copy
# Release 1.2 is release 1.1 with the patches in eco/1.2, applied after those of release 1.1.
$(ECO2_SRC)/.patched: $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb tests design.json flow constraints scripts $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch; done
	touch $@

$(ECO2)/design.json: $(ECO2_SRC)/.patched
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO2_SRC)/design.json $(ECO2_SRC)/ $@

eco2-source: $(ECO2)/design.json

# synthesis of the copy, with the settings of release 1.0
ECO2_ORFS := $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=../flow RESULTS_DIR=../flow/results LOG_DIR=../flow/logs REPORTS_DIR=../flow/reports \
  OBJECTS_DIR=../flow/objects NUM_CORES=$(THREADS)

$(ECO2)/rtl.sum: $(ECO2_SRC)/.patched
	$(call content_sum,$(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/flow/config.mk $(ECO2_SRC)/constraints/*.sdc)

$(ECO2_RESULTS)/1_synth.v: $(ECO2)/rtl.sum
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) synth
	cp $(ECO2_RESULTS)/1_2_yosys.v $@

eco2-synth: $(ECO2_RESULTS)/1_synth.v

# ECO folder, laid out as release 1.1's
$(ECO2_RUN)/.ready: $(ECO2_SRC)/.patched
	rm -rf $(ECO2_RUN)
	mkdir -p $(ECO2_RUN)/build $(ECO2_LOGS)
	ln -s ../src/flow $(ECO2_RUN)/flow
	ln -s ../src/constraints $(ECO2_RUN)/constraints
	ln -s ../../flow $(ECO2_RUN)/build/flow
	touch $@

# layout
# The ECO starts at release 1.1's routed database. Its changes are structural and named in
# flow/eco2_patch.tcl, so it needs no cone search.
$(ECO2)/layout.sum: $(ECO2_RUN)/.ready $(ECO_RESULTS)/final.odb
	$(call content_sum,$(ECO2_SRC)/flow/eco2_patch.tcl $(ECO2_SRC)/flow/load.tcl $(ECO2_SRC)/flow/rc.tcl \
	  $(ECO2_SRC)/constraints/*.sdc $(ECO_RESULTS)/eco_chains.txt $(ECO_RESULTS)/final.odb)

$(ECO2_RESULTS)/7_3_eco.odb: $(ECO2)/layout.sum
	cd $(ECO2_RUN) && ECO_START=../../eco/flow/results/final.odb \
	  ECO_CHAINS=../../eco/flow/results/eco_chains.txt \
	  $(OPENROAD) flow/eco2_patch.tcl 2>&1 | tee ../flow/logs/7_3_eco.log

$(ECO2_RESULTS)/final.odb: $(ECO2_RESULTS)/7_3_eco.odb
	cd $(ECO2_RUN) && $(OPENROAD) flow/finish.tcl 2>&1 | tee ../flow/logs/8_finish.log

$(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.v $(ECO2_RESULTS)/final_slow.spef $(ECO2_RESULTS)/final_typ.spef \
  $(ECO2_RESULTS)/final_fast.spef: $(ECO2_RESULTS)/final.odb ;

$(ECO2_FLOW)/objects/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO2_RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO2_RESULTS)/final.gds: $(ECO2_RESULTS)/final.def $(ECO2_FLOW)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tipton_rdd -rd in_def=$(ECO2_RESULTS)/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO2_FLOW)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO2_LOGS)/8_gds.log
	if grep -i 'warn' $(ECO2_LOGS)/8_gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e "purpose 'BLOCKAGE'"; then \
	  echo "gds: the merge warned"; exit 1; fi

# views of release 1.2
ECO2_VIEWS := $(ECO2_FLOW)/views

$(ECO2_VIEWS)/tipton_rdd_%.lib $(ECO2_VIEWS)/tipton_rdd_func_%.sdc: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final_%.spef
	cd $(ECO2_RUN) && CORNER=$* MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee ../flow/logs/9_views_func_$*.log

$(ECO2_VIEWS)/tipton_rdd_shift_%.sdc: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final_%.spef
	cd $(ECO2_RUN) && CORNER=$* MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee ../flow/logs/9_views_shift_$*.log

$(ECO2_VIEWS)/tipton_rdd.lef $(ECO2_RESULTS)/final_logical.v $(ECO2_RESULTS)/final_physical.v &: \
  $(ECO2_RESULTS)/final.odb scripts/abstract.tcl
	DATABASE=$(ECO2_RESULTS)/final.odb NETLISTS=$(ECO2_RESULTS) VIEWS=$(ECO2_VIEWS) \
	  $(OPENROAD) scripts/abstract.tcl 2>&1 | tee $(ECO2_LOGS)/9_abstract.log

ECO2_COMMITTED_VIEWS := $(subst $(VIEWS)/,$(ECO2_VIEWS)/,$(COMMITTED_VIEWS))

eco2-layout: $(ECO2_RESULTS)/7_3_eco.odb
eco2-finish: $(ECO2_RESULTS)/final.odb
eco2-gds: $(ECO2_RESULTS)/final.gds
eco2-views: $(ECO2_COMMITTED_VIEWS) $(ECO2_RESULTS)/final.gds $(ECO2_RESULTS)/final_logical.v \
  $(ECO2_RESULTS)/final_physical.v

eco2-views-commit: $(ECO2_COMMITTED_VIEWS)
	mkdir -p views/eco2
	cp $(ECO2_COMMITTED_VIEWS) views/eco2/

# project checks on the layout of release 1.2
# The same scripts as on release 1.1, pointed at the ECO's files. The scan check follows
# the chains as the ECO left them, with each new register behind its synchronizer's second
# flop.
ECO2_SIGNOFF_OUT := build/signoff/eco2
ECO2_OWN_CHECKS := eco2-check-xprop-final eco2-check-scan-shift eco2-check-clock-tree eco2-check-gated-share \
  eco2-check-tm2 eco2-check-em eco2-check-antenna-strict eco2-gate-slacks eco2-check-latency eco2-check-reset-assert

.PHONY: $(ECO2_OWN_CHECKS) eco2-check-xprop eco2-wires eco2-mutants eco2-check-reset-rules eco2-check-reset-rules-on-release-1.1 \
  eco2-check-reset-rules-fault

eco2-check-xprop-final: $(ECO2_RESULTS)/final.v
	DESIGN_FILES=$(ECO2_RESULTS)/final.v XPROP_DEFINES=-DNETLIST XPROP_OUT=$(CHECKS_OUT)/eco2-xprop-final \
	  scripts/check_xprop.sh

eco2-check-scan-shift: $(ECO2_RESULTS)/final.v $(ECO2_RESULTS)/7_3_eco.odb
	SCAN_NETLIST=$(ECO2_RESULTS)/final.v SCAN_CHAINS_FILE=$(ECO2_RESULTS)/eco_chains.txt SCAN_OUT=build/scan/eco2 \
	  scripts/check_scan_shift.sh

eco2-check-clock-tree: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final_slow.spef flow/trunk_plan.tcl
	DATABASE=$(ECO2_RESULTS)/final.odb SPEF=$(ECO2_RESULTS)/final_slow.spef $(OPENROAD) scripts/check_clock_tree.tcl

eco2-check-gated-share: $(ECO2_RESULTS)/final.odb
	DATABASE=$(ECO2_RESULTS)/final.odb $(OPENROAD) scripts/check_gated_share.tcl

eco2-check-tm2: $(ECO2_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $(ECO2_RESULTS)/final.gds

eco2-check-em: $(ECO2_RESULTS)/final.odb
	openroad -python -exit scripts/check_em.py $(ECO2_SIGNOFF_OUT)/ir $(ECO2_RESULTS)/final.odb

eco2-check-antenna-strict: $(ECO2_RESULTS)/final.gds scripts/check_antenna_strict.py
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(ECO2_RESULTS)/final.gds tipton_rdd \
	  $(LAYOUT_OUT)/eco2-antenna-strict $(THREADS)

eco2-gate-slacks:
	python3 scripts/gate_slacks.py $(ECO2_SIGNOFF_OUT)

# the four-state run on the patched RTL, whose FIFO storage starts unknown
eco2-check-xprop: $(ECO2)/design.json
	DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')" \
	  XPROP_OUT=$(CHECKS_OUT)/eco2-xprop scripts/check_xprop.sh

eco2-check-latency: $(ECO2)/design.json
	DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')" \
	  LATENCY_OUT=$(CHECKS_OUT)/eco2-latency scripts/check_latency.sh

# The reset assertion paths, timed through the flops' clear arcs, which the sign-off timing
# leaves out.
eco2-check-reset-assert: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final_slow.spef $(ECO2_RESULTS)/final_fast.spef
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(ECO2_RESULTS)/final.odb SPEF=$(ECO2_RESULTS)/final_$$corner.spef \
	    $(OPENROAD) scripts/check_reset_assert.tcl || exit 1; \
	done

# On release 1.1's layout the seven synchronizers without an edge-asserting flop must fail.
.PHONY: eco2-check-reset-assert-fault
eco2-check-reset-assert-fault: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final_slow.spef
	mkdir -p $(LAYOUT_OUT)/eco2-reset-assert-fault
	if CORNER=slow DATABASE=$(ECO_RESULTS)/final.odb SPEF=$(ECO_RESULTS)/final_slow.spef \
	  $(OPENROAD) scripts/check_reset_assert.tcl > $(LAYOUT_OUT)/eco2-reset-assert-fault/check.log 2>&1; then \
	  echo "eco2-check-reset-assert passed on release 1.1's layout"; exit 1; fi
	test "$$(grep -c 'FAIL slow .*: no flop that asserts its output on a clock edge' \
	  $(LAYOUT_OUT)/eco2-reset-assert-fault/check.log)" = 7
	echo "eco2-check-reset-assert failed on the seven synchronizers of release 1.1, as it must"

# The wiring that the ECO changed, read from both layouts' DEF files.
eco2-wires: $(ECO_RESULTS)/final.def $(ECO2_RESULTS)/final.def
	python3 scripts/eco_wires.py $(ECO_RESULTS)/final.def $(ECO2_RESULTS)/final.def

# The patched bench, coverage and error injection.
eco2-mutants: $(ECO2)/design.json
	signoff run signoff/tipton_rdd_eco2.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/eco2-mutants

# The reset rules of release 1.2 on its own RTL, and on release 1.1's RTL, where the rule on
# edge assertion must fail.
ECO2_RULES_TESTS := resets reset_min

eco2-check-reset-rules: $(ECO2)/design.json
	cd $(ECO2_SRC) && BENCH_NAME=$@ BENCH_OUT=../../scripts/eco2-reset-rules \
	  BENCH_TOP=reset_rules_tb BENCH_EXTRA=tests/resets/reset_rules_tb.sv BENCH_TESTS="$(ECO2_RULES_TESTS)" \
	  scripts/run_bench.sh

eco2-check-reset-rules-on-release-1.1: $(ECO2)/design.json $(ECO)/design.json
	mkdir -p $(CHECKS_OUT)/eco2-reset-rules-on-release-1.1
	cd $(ECO2_SRC) && if DESIGN_FILES="$$(python3 -c 'import json; print(" ".join("../../eco/src/" + name for name in json.load(open("design.json"))["files"]))')" \
	  BENCH_NAME=$@ BENCH_OUT=../../scripts/eco2-reset-rules-on-release-1.1 \
	  BENCH_TOP=reset_rules_tb BENCH_EXTRA=tests/resets/reset_rules_tb.sv BENCH_TESTS=resets \
	  scripts/run_bench.sh; then \
	  echo "the reset rules of release 1.2 passed on release 1.1's RTL"; exit 1; fi
	grep -q '^BENCH FAIL.*u_reset_pix_core output changed to 0 .* not at an edge' \
	  $(CHECKS_OUT)/eco2-reset-rules-on-release-1.1/resets.log
	echo "the reset rules of release 1.2 failed on release 1.1's RTL, as they must"

# Three copies of release 1.2's RTL break one reset rule each, as for release 1.0: the first
# flop of every synchronizer held at 1, and the reset of the column walkers' fill count or
# of r1_tail_valid removed. Each copy must fail test=resets of the reset-rules top on its
# own rule. The three are survivors 11, 22 and 29 of the mutants check.
ECO2_RULES_FAULT = $(CHECKS_OUT)/eco2-reset-rules-fault

eco2-check-reset-rules-fault: $(ECO2)/design.json
	mkdir -p $(ECO2_RULES_FAULT)/sync $(ECO2_RULES_FAULT)/walker $(ECO2_RULES_FAULT)/tail
	sed "s/meta_q <= 1'b0;/meta_q <= 1'b1;/" $(ECO2_SRC)/rtl/rdd_reset_sync.sv \
	  > $(ECO2_RULES_FAULT)/sync/rdd_reset_sync.sv
	sed "/window_q <= '0;/{n;/fill_q <= '0;/d}" $(ECO2_SRC)/rtl/rdd_column_walker.sv \
	  > $(ECO2_RULES_FAULT)/walker/rdd_column_walker.sv
	sed "/r1_tail_valid <= 1'b0;/d" $(ECO2_SRC)/rtl/rdd_column_reducer.sv \
	  > $(ECO2_RULES_FAULT)/tail/rdd_column_reducer.sv
	for case in "sync rdd_reset_sync u_reset_core_acq released 2 edges" \
	    "walker rdd_column_walker flops not reset: request walker fill [1-9]" \
	    "tail rdd_column_reducer flops not reset: .*r1_tail_valid 1"; do \
	  read -r name module message <<< "$$case"; \
	  ! cmp -s $(ECO2_SRC)/rtl/$$module.sv $(ECO2_RULES_FAULT)/$$name/$$module.sv || exit 1; \
	  files="$$(cd $(ECO2_SRC) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"; \
	  if (cd $(ECO2_SRC) && DESIGN_FILES="$${files/rtl\/$$module.sv/../../scripts/eco2-reset-rules-fault/$$name/$$module.sv}" \
	    BENCH_NAME=eco2-check-reset-rules BENCH_OUT=../../scripts/eco2-reset-rules-fault/$$name \
	    BENCH_TOP=reset_rules_tb BENCH_EXTRA=tests/resets/reset_rules_tb.sv BENCH_TESTS=resets \
	    scripts/run_bench.sh); then \
	  echo "eco2-check-reset-rules passed with $$module broken"; exit 1; fi; \
	  grep -q "^BENCH FAIL.*$$message" $(ECO2_RULES_FAULT)/$$name/resets.log || exit 1; \
	  echo "eco2-check-reset-rules failed on the copy of $$module, as it must"; \
	done

# picture of the ECO's area, for the run record
$(ECO2_FLOW)/reports/eco_area.png: $(ECO_RESULTS)/final.def $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/7_3_eco.odb \
  scripts/eco_png.py scripts/congestion_png.py
	mkdir -p $(dir $@)
	python3 scripts/eco_png.py $(ECO_RESULTS)/final.def $(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/eco_cells.txt \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $@

doc/eco2_area.png: $(ECO2_FLOW)/reports/eco_area.png
	cp $< $@

# Size and SHA-256 of each built view of release 1.2 that is not committed.
.PHONY: eco2-release-files
eco2-release-files: eco2-views
	@cd $(ECO2_RESULTS) && for file in $(RELEASE_FILES); do \
	  echo "release 1.2: $$file $$(stat -c %s $$file) bytes sha256 $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done
