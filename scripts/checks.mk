CHECKS_OUT := build/scripts
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-xprop check-xprop-fault check-xprop-final check-latency check-latency-fault \
  check-latency-sizes check-record-end check-record-end-fault check-reset-rules check-reset-rules-fault \
  check-bench-small-mean-fault check-bench-idle-fault check-bench-core-reset-fault probe-survivors probe-survivors-fault

check-xprop:
	scripts/check_xprop.sh

check-latency:
	scripts/check_latency.sh

# Sizes 5 to 8 must meet the budget too, and 5 to 7 use the output stage's held records.
check-latency-sizes:
	for size in 5 6 7 8; do \
	  BOUNDARIES_PER_WORD=$$size LATENCY_OUT=$(CHECKS_OUT)/latency-$$size scripts/check_latency.sh || exit 1; \
	done

# the same four-state run on the final netlist
check-xprop-final: $(RESULTS)/final.v
	DESIGN_FILES=$(RESULTS)/final.v XPROP_DEFINES=-DNETLIST XPROP_OUT=$(CHECKS_OUT)/xprop-final \
	  scripts/check_xprop.sh

# With the reset of col_valid removed from a copy of the output stage, the
# four-state check must find col_valid unknown after the resets are released.
check-xprop-fault:
	mkdir -p $(CHECKS_OUT)/xprop-fault
	sed '/col_valid <= 1.b0;/d' rtl/rdd_output.sv > $(CHECKS_OUT)/xprop-fault/rdd_output.sv
	! cmp -s rtl/rdd_output.sv $(CHECKS_OUT)/xprop-fault/rdd_output.sv
	if DESIGN_FILES="$(subst rtl/rdd_output.sv,$(CHECKS_OUT)/xprop-fault/rdd_output.sv,$(CHECKS_RTL))" \
	  XPROP_OUT=$(CHECKS_OUT)/xprop-fault scripts/check_xprop.sh; then \
	  echo "check-xprop passed with col_valid out of reset"; exit 1; fi
	grep -Eq '^xprop: FAIL, [1-9][0-9]* unknown values after release.*first: col_valid' \
	  $(CHECKS_OUT)/xprop-fault/sim.log
	echo "check-xprop failed on col_valid out of reset, as it must"

# Two boundaries per word take eight passes over a word at a step of 1.0, which
# the specification shows to miss the latency budget.
check-latency-fault:
	if BOUNDARIES_PER_WORD=2 LATENCY_OUT=$(CHECKS_OUT)/latency-fault scripts/check_latency.sh; then \
	  echo "check-latency passed with BOUNDARIES_PER_WORD at 2"; exit 1; fi
	grep -Eq '^latency: step 1.0: worst latency [0-9]+ cycles, above 14' $(CHECKS_OUT)/latency-fault/sim.log
	echo "check-latency failed at a step of 1.0 with BOUNDARIES_PER_WORD at 2, as it must"

# A channel filled to its 2^20-word end takes 8.4 ms of acquisition, too long for the
# sign-off bench, so this run of the same bench is built here.
check-record-end:
	BENCH_NAME=$@ BENCH_OUT=$(CHECKS_OUT)/record-end BENCH_TESTS=record_end scripts/run_bench.sh

# With the saturation of the fine count removed from a copy of the reducer, the
# record_end run must find the word count past 2^20.
check-record-end-fault:
	mkdir -p $(CHECKS_OUT)/record-end-fault
	sed "s/assign fine_full = current_q.fine.count\[20\];/assign fine_full = 1'b0;/" \
	  rtl/rdd_acq_reducer.sv > $(CHECKS_OUT)/record-end-fault/rdd_acq_reducer.sv
	! cmp -s rtl/rdd_acq_reducer.sv $(CHECKS_OUT)/record-end-fault/rdd_acq_reducer.sv
	if DESIGN_FILES="$(subst rtl/rdd_acq_reducer.sv,$(CHECKS_OUT)/record-end-fault/rdd_acq_reducer.sv,$(CHECKS_RTL))" \
	  BENCH_NAME=check-record-end BENCH_OUT=$(CHECKS_OUT)/record-end-fault BENCH_TESTS=record_end \
	  scripts/run_bench.sh; then \
	  echo "check-record-end passed with the word count unsaturated"; exit 1; fi
	grep -q '^BENCH FAIL.*word count at the end of the record' $(CHECKS_OUT)/record-end-fault/record_end.log
	echo "check-record-end failed on the unsaturated word count, as it must"

# The reset rules reach inside the design, which the sign-off bench may not do.
RULES_BENCH := BENCH_TOP=reset_rules_tb BENCH_EXTRA=tests/resets/reset_rules_tb.sv BENCH_TESTS="resets reset_min"

check-reset-rules:
	BENCH_NAME=$@ BENCH_OUT=$(CHECKS_OUT)/reset-rules $(RULES_BENCH) scripts/run_bench.sh

# Three copies of the RTL break one rule each: the first flop of every reset
# synchronizer held at 1, and the reset of the column walkers' fill count or of
# r1_tail_valid removed. Each copy must fail test=resets on its own rule.
RULES_FAULT := $(CHECKS_OUT)/reset-rules-fault

check-reset-rules-fault:
	mkdir -p $(RULES_FAULT)/sync $(RULES_FAULT)/walker $(RULES_FAULT)/tail
	sed "s/meta_q <= 1'b0;/meta_q <= 1'b1;/" rtl/rdd_reset_sync.sv > $(RULES_FAULT)/sync/rdd_reset_sync.sv
	sed "/window_q <= '0;/{n;/fill_q <= '0;/d}" rtl/rdd_column_walker.sv > $(RULES_FAULT)/walker/rdd_column_walker.sv
	sed "/r1_tail_valid <= 1'b0;/d" rtl/rdd_column_reducer.sv > $(RULES_FAULT)/tail/rdd_column_reducer.sv
	for case in "sync rdd_reset_sync u_reset_core_acq released 1 edges" \
	    "walker rdd_column_walker flops not reset: request walker fill [1-9]" \
	    "tail rdd_column_reducer flops not reset: .*r1_tail_valid 1"; do \
	  read -r name module message <<< "$$case"; \
	  ! cmp -s rtl/$$module.sv $(RULES_FAULT)/$$name/$$module.sv || exit 1; \
	  files="$(CHECKS_RTL)"; \
	  if DESIGN_FILES="$${files/rtl\/$$module.sv/$(RULES_FAULT)/$$name/$$module.sv}" \
	    BENCH_NAME=check-reset-rules BENCH_OUT=$(RULES_FAULT)/$$name $(RULES_BENCH) scripts/run_bench.sh; then \
	    echo "check-reset-rules passed with $$module broken"; exit 1; fi; \
	  grep -q "^BENCH FAIL.*$$message" $(RULES_FAULT)/$$name/resets.log || exit 1; \
	  echo "check-reset-rules failed on the copy of $$module, as it must"; \
	done

# A copy of the RTL whose short mean loses its top bit (means of 128 and more read 128 low)
# must fail test=narrow in its first readout, of step 1.0 over 2,048 columns with samples
# above 128, and not only in the wider columns after it.
SMALL_MEAN_FAULT := $(CHECKS_OUT)/small-mean-fault

check-bench-small-mean-fault:
	mkdir -p $(SMALL_MEAN_FAULT)
	sed "s/    return total\[23:16\];/    return {1'b0, total[22:16]};/" rtl/rdd_column_reducer.sv \
	  > $(SMALL_MEAN_FAULT)/rdd_column_reducer.sv
	! cmp -s rtl/rdd_column_reducer.sv $(SMALL_MEAN_FAULT)/rdd_column_reducer.sv
	files="$(CHECKS_RTL)"; \
	if DESIGN_FILES="$${files/rtl\/rdd_column_reducer.sv/$(SMALL_MEAN_FAULT)/rdd_column_reducer.sv}" \
	  BENCH_NAME=bench BENCH_OUT=$(SMALL_MEAN_FAULT) BENCH_TESTS=narrow scripts/run_bench.sh; then \
	  echo "the bench passed a short mean without its top bit"; exit 1; fi
	awk '/readout of channel 2, start 0.0000, step 1.0000, 2048 columns/ { step = 1; next } \
	  step && /readout ended/ { ended = 1; next } \
	  ended { found = /^  column [0-9]+: record/; exit } END { exit !found }' $(SMALL_MEAN_FAULT)/narrow.log
	echo "the bench failed the short mean without its top bit at step 1.0, as it must"

# Two copies of the RTL break an idle value that the interface reference states: one
# holds rd_rsp_ready low whenever no readout runs, one drives scan_out high in
# functional mode. The bench must fail each with its own message (test=registers).
IDLE_FAULT := $(CHECKS_OUT)/idle-fault

check-bench-idle-fault:
	mkdir -p $(IDLE_FAULT)/ready $(IDLE_FAULT)/scan
	sed "s/rd_rsp_ready <= ring_count_next != 2'd2;/rd_rsp_ready <= (ring_count_next != 2'd2) \&\& rdo_run;/" \
	  rtl/rdd_reorder_buffer.sv > $(IDLE_FAULT)/ready/rdd_reorder_buffer.sv
	sed "s/assign scan_out = '0;/assign scan_out = 8'h01;/" rtl/tipton_rdd.sv > $(IDLE_FAULT)/scan/tipton_rdd.sv
	for case in "ready rdd_reorder_buffer rd_rsp_ready low while no readout is active" \
	    "scan tipton_rdd scan_out reads 00000001 in functional mode"; do \
	  read -r name module message <<< "$$case"; \
	  ! cmp -s rtl/$$module.sv $(IDLE_FAULT)/$$name/$$module.sv || exit 1; \
	  files="$(CHECKS_RTL)"; \
	  if DESIGN_FILES="$${files/rtl\/$$module.sv/$(IDLE_FAULT)/$$name/$$module.sv}" \
	    BENCH_NAME=bench BENCH_OUT=$(IDLE_FAULT)/$$name BENCH_TESTS=registers scripts/run_bench.sh; then \
	    echo "the bench passed the copy of $$module"; exit 1; fi; \
	  grep -q "^BENCH FAIL.*$$message" $(IDLE_FAULT)/$$name/registers.log || exit 1; \
	  echo "the bench failed the copy of $$module on its idle value, as it must"; \
	done

# Survivor probe: every output port, cycle by cycle, of each survivor of the last
# `make mutants` run against the design with no mutant, in every bench run from three
# starts (tests/survivors/probe.sh). Not a sign-off check; it answers whether a
# survivor changes a port in a cycle where that port's valid is low.
probe-survivors:
	PROBE_OUT=$(CHECKS_OUT)/survivor-probe tests/survivors/probe.sh

# Mutant 3 of the same run (a bit of the column reducer's merged minimum stuck at 0),
# which the bench catches, must show as a difference at the column port.
probe-survivors-fault:
	if PROBE_NUMBERS=3 PROBE_OUT=$(CHECKS_OUT)/survivor-probe-fault tests/survivors/probe.sh; then \
	  echo "the survivor probe found no difference for a caught mutant"; exit 1; fi
	grep -q '^  col_data with col_valid high: [1-9]' $(CHECKS_OUT)/survivor-probe-fault/report.txt
	echo "the survivor probe found caught mutant 3 at the column port, as it must"

# The bench counts column records taken while rst_core_n is low, with a fall in the
# same time step as a clk_pix edge counted after that edge. A copy of the RTL whose
# output FIFO read side and skid register ignore rst_core_n must fail that count
# in test=reset_min.
CORE_RESET_FAULT := $(CHECKS_OUT)/core-reset-fault

check-bench-core-reset-fault:
	mkdir -p $(CORE_RESET_FAULT)
	sed -e "s/    .rd_rst_n(rst_fifo_pix_n),/    .rd_rst_n(rst_pix_n),/" \
	  -e "s/always_ff @(posedge clk_pix or negedge rst_fifo_pix_n) begin/always_ff @(posedge clk_pix or negedge rst_pix_n) begin/" \
	  -e "s/    if (!rst_fifo_pix_n) begin/    if (!rst_pix_n) begin/" rtl/rdd_output.sv > $(CORE_RESET_FAULT)/rdd_output.sv
	test "$$(diff rtl/rdd_output.sv $(CORE_RESET_FAULT)/rdd_output.sv | grep -c '^>')" = 3
	files="$(CHECKS_RTL)"; \
	if DESIGN_FILES="$${files/rtl\/rdd_output.sv/$(CORE_RESET_FAULT)/rdd_output.sv}" \
	  BENCH_NAME=bench BENCH_OUT=$(CORE_RESET_FAULT) BENCH_TESTS=reset_min scripts/run_bench.sh; then \
	  echo "the bench passed an output FIFO that ignores rst_core_n"; exit 1; fi
	grep -q '^BENCH FAIL.*more than one column record delivered during rst_core_n' $(CORE_RESET_FAULT)/reset_min.log
	echo "the bench failed the output FIFO that ignores rst_core_n, as it must"
