# Proofs and bad inputs for two mutants of the RTL, and the admission rule
# of the lookup port before its mend

BUILD ?= ../build/formal
SBY ?= sby
VERILATOR ?= verilator
JOBS ?= 3

RTL = ../rtl
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('../design.json'))['files']))")
MITER_ASSERT_LINE = $(shell grep -n 'assert (changed == original)' prefetch_start_miter.sv | cut -d: -f1)

.SECONDARY:

.PHONY: prove broken prefetch-start prefetch-start-broken pending-broken ready-gap ready-gap-before ready-gap-broken clean

prove: prefetch-start ready-gap

broken: prefetch-start-broken pending-broken ready-gap-broken ready-gap-before

# prefetch engine with one change, and its proof setup
$(BUILD)/%/atc_prefetch_changed.sv: $(RTL)/atc_prefetch.sv %.patch
	mkdir -p $(@D)/rtl
	cp $(RTL)/atc_prefetch.sv $(@D)/rtl
	cd $(@D) && patch -s -p0 < $(CURDIR)/$*.patch
	sed 's/^module atc_prefetch (/module atc_prefetch_changed (/' $(@D)/rtl/atc_prefetch.sv > $@
	grep -q '^module atc_prefetch_changed (' $@

$(BUILD)/%/proof.sby: prefetch_start.sby $(BUILD)/%/atc_prefetch_changed.sv
	sed -e 's#@RTL@#$(abspath $(RTL))#' -e 's#@FORMAL@#$(CURDIR)#' -e 's#@CHANGED@#$(abspath $(@D))#' $< > $@

# start_q loaded in every state but WINDOW: only a PASS of the induction counts
prefetch-start: $(BUILD)/prefetch_start_window/proof.sby
	cd $(BUILD)/prefetch_start_window && $(SBY) -f --prefix proof proof.sby induction
	grep -q "^PASS" $(BUILD)/prefetch_start_window/proof_induction/status
	@echo "prefetch-start: PASS, the changed engine is equivalent"

# start_q taken before the ring size is loaded: the bounded check must find
# two different outputs
prefetch-start-broken: $(BUILD)/prefetch_start_hold/proof.sby
	cd $(BUILD)/prefetch_start_hold && { $(SBY) -f --prefix proof proof.sby outputs; test $$? -eq 2; }
	grep -q '^FAIL' $(BUILD)/prefetch_start_hold/proof_outputs/status
	grep -q 'failed assertion .*prefetch_start_miter.sv:$(MITER_ASSERT_LINE)\.' $(BUILD)/prefetch_start_hold/proof_outputs/logfile.txt
	@echo "prefetch-start-broken: FAIL on the output comparison, as it must"

# The bench on the RTL with one patch
$(BUILD)/%/bench: %.patch $(addprefix ../,$(RTL_FILES)) ../tb/atc_tb.sv ../tb/atc_tests.svh ../model/atc_model.sv
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(addprefix ../,$(RTL_FILES)) $(@D)/rtl
	cd $(@D) && patch -s -p0 < $(CURDIR)/$*.patch
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --Mdir $(@D)/obj --top-module atc_tb -o ../bench -I../tb -I../model -I$(@D)/rtl \
	  ../sim/fakeram_256x128.sv $(addprefix $(@D)/,$(RTL_FILES)) ../model/atc_model.sv ../tb/atc_tb.sv > $(@D)/build.log 2>&1

# Pending buffer with slot 6 counted as not served after it was served. The
# tracker run must fail on the overtaking check.
pending-broken: $(BUILD)/pending_after_last/bench
	cd .. && timeout 120 $(abspath $<) +test=tracker +period_ns=0.88889 > $(abspath $(BUILD))/pending_after_last/tracker.log; true
	grep -q 'later answers (bound' $(BUILD)/pending_after_last/tracker.log
	! grep -q 'BENCH PASS' $(BUILD)/pending_after_last/tracker.log
	@grep -m1 'later answers (bound' $(BUILD)/pending_after_last/tracker.log
	@echo "pending-broken: the overtaking check fails, as it must"

# The closure bound of the lookup port at the arbiter, for every sequence of
# its inputs (ready_gap_check.sv): only a PASS of the induction counts
$(BUILD)/ready_gap/proof.sby: ready_gap.sby
	mkdir -p $(@D)
	sed -e 's#@RTL@#$(abspath $(RTL))#' -e 's#@FORMAL@#$(CURDIR)#' -e 's#@ARBITER@#$(abspath $(RTL))#' $< > $@

ready-gap: $(BUILD)/ready_gap/proof.sby $(RTL)/atc_arbiter.sv ready_gap_check.sv
	cd $(BUILD)/ready_gap && $(SBY) -f --prefix proof proof.sby prove
	grep -q "^PASS" $(BUILD)/ready_gap/proof_prove/status
	@echo "ready-gap: PASS, the admission flop is never low three cycles in a row with room"

# The same property on the arbiter before the mend: the bounded check must
# find a third closed cycle
$(BUILD)/ready_gap_formal_before/proof.sby: ready_gap.sby ready_gap_before.patch $(RTL)/atc_arbiter.sv
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL)/atc_arbiter.sv $(@D)/rtl
	cd $(@D) && patch -s -p0 < $(CURDIR)/ready_gap_before.patch
	sed -e 's#@RTL@#$(abspath $(RTL))#' -e 's#@FORMAL@#$(CURDIR)#' -e 's#@ARBITER@#$(abspath $(@D))/rtl#' $< > $@

ready-gap-before: $(BUILD)/ready_gap_formal_before/proof.sby ready_gap_check.sv
	cd $(BUILD)/ready_gap_formal_before && { $(SBY) -f --prefix proof proof.sby before; test $$? -eq 2; }
	grep -q '^FAIL' $(BUILD)/ready_gap_formal_before/proof_before/status
	grep -q 'failed assertion .*ready_gap_check.sv' $(BUILD)/ready_gap_formal_before/proof_before/logfile.txt
	@echo "ready-gap-before: FAIL on the closure bound, as it must"

# The arbiter's admission flop as it was before the mend, which counted the
# request granted in the current cycle as still waiting and did not see the
# transfer at the edge. The prefetch run must fail on the monitor's bound of
# two closed cycles in a row.
ready-gap-broken: $(BUILD)/ready_gap_before/bench
	cd .. && timeout 120 $(abspath $<) +test=prefetch +period_ns=0.88889 > $(abspath $(BUILD))/ready_gap_before/prefetch.log; true
	grep -q 'dma_req_ready low 3 cycles in a row' $(BUILD)/ready_gap_before/prefetch.log
	! grep -q 'BENCH PASS' $(BUILD)/ready_gap_before/prefetch.log
	@grep -m1 'dma_req_ready low 3 cycles in a row' $(BUILD)/ready_gap_before/prefetch.log
	@echo "ready-gap-broken: the closure bound fails, as it must"

clean:
	rm -rf $(BUILD)
