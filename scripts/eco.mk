ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_RUN := $(ECO)/run
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_LOGS := $(ECO_FLOW)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) design.json $(wildcard flow/*) $(SDC) $(wildcard model/*.sv tb/*.sv) \
  $(shell find tests -type f 2>/dev/null)

.PHONY: eco-source eco-synth eco-layout eco-finish eco-gds eco-views eco-views-commit

# A stage of the ECO is redone when the content of its inputs changes. Each sum file is
# rewritten only when its sum differs.
define content_sum
	cat $(1) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched copy
# Release 1.1 is release 1.0 with the patches in eco/, applied to a copy of the sources. The
# sign-off configuration of the ECO names the copy's files from the project's root.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json flow constraints scripts $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO)/design.json: $(ECO_SRC)/.patched
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC)/ $@

eco-source: $(ECO)/design.json

# synthesis of the copy, with the settings of release 1.0
ECO_ORFS := $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=../flow RESULTS_DIR=../flow/results LOG_DIR=../flow/logs REPORTS_DIR=../flow/reports \
  OBJECTS_DIR=../flow/objects NUM_CORES=$(THREADS)

$(ECO)/rtl.sum: $(ECO_SRC)/.patched
	$(call content_sum,$(ECO_SRC)/rtl/*.sv $(ECO_SRC)/flow/config.mk $(ECO_SRC)/constraints/*.sdc)

$(ECO_RESULTS)/1_synth.v: $(ECO)/rtl.sum
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-synth: $(ECO_RESULTS)/1_synth.v

# cones
# The registers whose next state differs from release 1.0's synthesis, and their fan-in
# cones in the patched synthesis.
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_RESULTS)/eco_cones.tcl $(ECO_RESULTS)/eco_cones.txt &: $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v \
  scripts/eco_cones.py
	python3 scripts/eco_cones.py $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_LIBERTY) \
	  $(ECO_RESULTS)/eco_cones.tcl $(ECO_RESULTS)/eco_cones.txt

# ECO folder
# The stage scripts of release 1.0 read build/flow and constraints from the folder they run
# in. In the ECO's folder, build/flow is the ECO's own flow folder.
$(ECO_RUN)/.ready: $(ECO_SRC)/.patched
	rm -rf $(ECO_RUN)
	mkdir -p $(ECO_RUN)/build $(ECO_LOGS)
	ln -s ../src/flow $(ECO_RUN)/flow
	ln -s ../src/constraints $(ECO_RUN)/constraints
	ln -s ../../flow $(ECO_RUN)/build/flow
	touch $@

# layout
# The ECO starts at release 1.0's routed database and routes only the nets it changed.
$(ECO)/layout.sum: $(ECO_RESULTS)/eco_cones.tcl $(ECO_RUN)/.ready $(RESULTS)/final.odb
	$(call content_sum,$(ECO_RESULTS)/eco_cones.tcl $(ECO_SRC)/flow/eco_patch.tcl $(ECO_SRC)/flow/load.tcl \
	  $(ECO_SRC)/flow/rc.tcl $(ECO_SRC)/constraints/*.sdc $(RESULTS)/final.odb)

$(ECO_RESULTS)/7_3_eco.odb: $(ECO)/layout.sum
	cd $(ECO_RUN) && ECO_START=../../flow/results/final.odb ECO_CONES=build/flow/results/eco_cones.tcl \
	  $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee ../flow/logs/7_3_eco.log

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/7_3_eco.odb
	cd $(ECO_RUN) && $(OPENROAD) flow/finish.tcl 2>&1 | tee ../flow/logs/8_finish.log

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final_slow.spef $(ECO_RESULTS)/final_typ.spef \
  $(ECO_RESULTS)/final_fast.spef: $(ECO_RESULTS)/final.odb ;

$(ECO_FLOW)/objects/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def $(ECO_FLOW)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tipton_rdd -rd in_def=$(ECO_RESULTS)/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_FLOW)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/8_gds.log
	if grep -i 'warn' $(ECO_LOGS)/8_gds.log | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e "purpose 'BLOCKAGE'"; then \
	  echo "gds: the merge warned"; exit 1; fi

# views of release 1.1
ECO_VIEWS := $(ECO_FLOW)/views

$(ECO_VIEWS)/tipton_rdd_%.lib $(ECO_VIEWS)/tipton_rdd_func_%.sdc: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final_%.spef
	cd $(ECO_RUN) && CORNER=$* MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee ../flow/logs/9_views_func_$*.log

$(ECO_VIEWS)/tipton_rdd_shift_%.sdc: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final_%.spef
	cd $(ECO_RUN) && CORNER=$* MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee ../flow/logs/9_views_shift_$*.log

$(ECO_VIEWS)/tipton_rdd.lef $(ECO_RESULTS)/final_logical.v $(ECO_RESULTS)/final_physical.v &: $(ECO_RESULTS)/final.odb \
  scripts/abstract.tcl
	DATABASE=$(ECO_RESULTS)/final.odb NETLISTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) \
	  $(OPENROAD) scripts/abstract.tcl 2>&1 | tee $(ECO_LOGS)/9_abstract.log

ECO_COMMITTED_VIEWS := $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(COMMITTED_VIEWS))

eco-source: $(ECO)/design.json
eco-layout: $(ECO_RESULTS)/7_3_eco.odb
eco-finish: $(ECO_RESULTS)/final.odb
eco-gds: $(ECO_RESULTS)/final.gds
eco-views: $(ECO_COMMITTED_VIEWS) $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final_logical.v $(ECO_RESULTS)/final_physical.v

eco-views-commit: $(ECO_COMMITTED_VIEWS)
	mkdir -p views/eco
	cp $(ECO_COMMITTED_VIEWS) views/eco/

# project checks on the layout of release 1.1
# The same scripts as on release 1.0, pointed at the ECO's files. The scan check follows
# the chains as the ECO left them, with the new registers in chain 6.
ECO_SIGNOFF_OUT := build/signoff/eco
ECO_OWN_CHECKS := eco-check-xprop-final eco-check-scan-shift eco-check-clock-tree eco-check-gated-share \
  eco-check-tm2 eco-check-em eco-check-antenna-strict eco-gate-slacks eco-check-latency

.PHONY: $(ECO_OWN_CHECKS) eco-wires eco-mutants eco-bench-on-release-1.0

eco-check-xprop-final: $(ECO_RESULTS)/final.v
	DESIGN_FILES=$(ECO_RESULTS)/final.v XPROP_DEFINES=-DNETLIST XPROP_OUT=$(CHECKS_OUT)/eco-xprop-final \
	  scripts/check_xprop.sh

eco-check-scan-shift: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/7_3_eco.odb
	SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_CHAINS_FILE=$(ECO_RESULTS)/eco_chains.txt SCAN_OUT=build/scan/eco \
	  scripts/check_scan_shift.sh

eco-check-clock-tree: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final_slow.spef flow/trunk_plan.tcl
	DATABASE=$(ECO_RESULTS)/final.odb SPEF=$(ECO_RESULTS)/final_slow.spef $(OPENROAD) scripts/check_clock_tree.tcl

eco-check-gated-share: $(ECO_RESULTS)/final.odb
	DATABASE=$(ECO_RESULTS)/final.odb $(OPENROAD) scripts/check_gated_share.tcl

eco-check-tm2: $(ECO_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $(ECO_RESULTS)/final.gds

eco-check-em: $(ECO_RESULTS)/final.odb
	openroad -python -exit scripts/check_em.py $(ECO_SIGNOFF_OUT)/ir $(ECO_RESULTS)/final.odb

eco-check-antenna-strict: $(ECO_RESULTS)/final.gds scripts/check_antenna_strict.py
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(ECO_RESULTS)/final.gds tipton_rdd $(LAYOUT_OUT)/eco-antenna-strict \
	  $(THREADS)

eco-gate-slacks:
	python3 scripts/gate_slacks.py $(ECO_SIGNOFF_OUT)

# The wiring that the ECO changed, read from both layouts' DEF files.
eco-wires: $(RESULTS)/final.def $(ECO_RESULTS)/final.def
	python3 scripts/eco_wires.py $(RESULTS)/final.def $(ECO_RESULTS)/final.def

# The patched bench, coverage and error injection, for CI.
eco-mutants: $(ECO)/design.json
	signoff run signoff/tipton_rdd_eco.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/eco-mutants

# The patched bench must fail on release 1.0's register block.
eco-bench-on-release-1.0: $(ECO)/design.json
	OLD_REGS=rtl/rdd_regs.sv bash $(ECO_SRC)/tests/eco/bench_on_release_1_0.sh $(ECO_SRC) build/eco/bench-on-release-1.0

# Both releases' error-injection runs side by side, each printing its own verdict.
.PHONY: mutants-both
mutants-both: $(ECO)/design.json
	@$(MAKE) --no-print-directory eco-mutants > build/eco-mutants.log 2>&1 & eco=$$!; \
	failed=0; \
	$(MAKE) --no-print-directory mutants || failed=1; \
	wait $$eco || failed=1; \
	cat build/eco-mutants.log; \
	exit $$failed

# With the register block of release 1.1 in place of release 1.0's, the same check must fail.
.PHONY: eco-bench-on-release-1.0-fault
eco-bench-on-release-1.0-fault: $(ECO)/design.json
	if OLD_REGS=$(ECO_SRC)/rtl/rdd_regs.sv bash $(ECO_SRC)/tests/eco/bench_on_release_1_0.sh $(ECO_SRC) \
	  build/eco/bench-on-release-1.0-fault; then \
	  echo "eco-bench-on-release-1.0 passed on release 1.1's register block"; exit 1; fi
	echo "eco-bench-on-release-1.0 failed on release 1.1's register block, as it must"

# picture of the ECO's area, for the run record
$(ECO_FLOW)/reports/eco_area.png: $(RESULTS)/final.def $(ECO_RESULTS)/final.def $(ECO_RESULTS)/7_3_eco.odb \
  scripts/eco_png.py scripts/congestion_png.py
	mkdir -p $(dir $@)
	python3 scripts/eco_png.py $(RESULTS)/final.def $(ECO_RESULTS)/final.def $(ECO_RESULTS)/eco_cells.txt \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $@

doc/eco_area.png: $(ECO_FLOW)/reports/eco_area.png
	cp $< $@

# Size and SHA-256 of each built view of release 1.1 that is not committed.
.PHONY: eco-release-files
eco-release-files: eco-views
	@cd $(ECO_RESULTS) && for file in $(RELEASE_FILES); do \
	  echo "release 1.1: $$file $$(stat -c %s $$file) bytes sha256 $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done

# the latency bench on the patched RTL
.PHONY: eco-check-latency
eco-check-latency: $(ECO)/design.json
	DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')" \
	  LATENCY_OUT=$(CHECKS_OUT)/eco-latency scripts/check_latency.sh
