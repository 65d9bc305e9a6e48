# Netlist simulations of atc: scan shift, reset X check and BIST through the TAP

NETLIST ?= build/flow/6_final.v
NETSIM_BUILD ?= build/netsim
NETSIM_DIR = $(NETSIM_BUILD)/$(basename $(notdir $(NETLIST)))
NETSIM_THREADS = 4
NETSIM_SEED ?= 1

# Every step is cut off after ten minutes, and a cut-off run fails.
NETSIM_TIMEOUT = timeout 600

NETSIM_TB = scripts/netsim/netsim_tb.sv
NETSIM_MACRO = sim/fakeram_256x128.sv
NETSIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_LOGIC = $(addprefix $(NETSIM_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(NETSIM_KIT)/empty.v
NETSIM_KIT_SEQ = $(NETSIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bridge fault goes into one macro, named as its instance reads in the
# flat netlist, and must raise exactly that macro's fail flag.
NETSIM_BRIDGE = g_slice[2].u_slice.u_tag
NETSIM_BRIDGE_FLAG = 2

NETSIM_VERILATOR = $(NETSIM_DIR)/verilator/netsim_tb
NETSIM_ICARUS = $(NETSIM_DIR)/icarus.vvp
NETSIM_RUN = $(NETSIM_TIMEOUT) $(NETSIM_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED)

# A run passes only with a clean exit, a NETSIM PASS line and no NETSIM FAIL.
netsim_judge = grep -q '^NETSIM PASS$$' $(1) && ! grep -q '^NETSIM FAIL' $(1) \
	|| { grep '^NETSIM FAIL' $(1); echo "netsim: $(1) failed"; false; }

.PHONY: netsim netsim-shift netsim-xcheck netsim-bist

netsim: netsim-shift netsim-xcheck netsim-bist

# Kit models renamed to the three threshold flavours. Icarus keeps the kit's
# four-state sequential tables, Verilator gets the two-state models.
$(NETSIM_BUILD)/cells_icarus.v: $(NETSIM_KIT_LOGIC) $(NETSIM_KIT_SEQ)
	mkdir -p $(@D)
	for vt in L R SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

$(NETSIM_BUILD)/cells_verilator.v: $(NETSIM_KIT_LOGIC) scripts/netsim/seq_cells.v
	mkdir -p $(@D)
	for vt in L R SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# -O1 takes about half as long as the default -Os to compile the C++ of a
# 100,000-cell netlist, and a BIST run still takes only seconds.
$(NETSIM_VERILATOR): $(NETLIST) $(NETSIM_TB) $(NETSIM_MACRO) $(NETSIM_BUILD)/cells_verilator.v
	rm -rf $(@D)
	mkdir -p $(@D)
	$(NETSIM_TIMEOUT) verilator --binary --timing -j $(NETSIM_THREADS) --top-module netsim_tb \
		--x-assign unique --x-initial unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		-Mdir $(@D) -o netsim_tb $(NETSIM_TB) $(NETSIM_BUILD)/cells_verilator.v $(NETSIM_MACRO) $(NETLIST) \
		> $(NETSIM_DIR)/verilator.log 2>&1 || { tail -20 $(NETSIM_DIR)/verilator.log; false; }

$(NETSIM_ICARUS): $(NETLIST) $(NETSIM_TB) $(NETSIM_MACRO) $(NETSIM_BUILD)/cells_icarus.v
	mkdir -p $(@D)
	$(NETSIM_TIMEOUT) iverilog -g2012 -s netsim_tb -o $@ \
		$(NETSIM_TB) $(NETSIM_BUILD)/cells_icarus.v $(NETSIM_MACRO) $(NETLIST) \
		> $(NETSIM_DIR)/icarus.log 2>&1 || { tail -20 $(NETSIM_DIR)/icarus.log; rm -f $@; false; }

# Chains traced in the netlist itself
$(NETSIM_DIR)/chains.args: $(NETLIST) scripts/netsim/scan_chains.tcl
	mkdir -p $(@D)
	NETLIST=$(NETLIST) NETSIM_CHAINS=$(NETSIM_DIR)/chains.txt NETSIM_CHAIN_ARGS=$@ \
		$(NETSIM_TIMEOUT) openroad -exit -no_init -threads 1 -log $(NETSIM_DIR)/chains.log scripts/netsim/scan_chains.tcl \
		> /dev/null 2>&1 || { grep -E '^(chain|FAIL)' $(NETSIM_DIR)/chains.txt 2>/dev/null || tail -5 $(NETSIM_DIR)/chains.log; rm -f $@; false; }
	grep '^chain' $(NETSIM_DIR)/chains.txt

netsim-shift: $(NETSIM_DIR)/chains.args $(NETSIM_VERILATOR)
	$(NETSIM_RUN) +test=shift $$(cat $(NETSIM_DIR)/chains.args) > $(NETSIM_DIR)/shift.log 2>&1; \
		status=$$?; grep -E '^(chain|NETSIM)' $(NETSIM_DIR)/shift.log; test $$status -eq 0
	$(call netsim_judge,$(NETSIM_DIR)/shift.log)

netsim-xcheck: $(NETSIM_ICARUS)
	$(NETSIM_TIMEOUT) vvp -n $(NETSIM_ICARUS) +test=xcheck > $(NETSIM_DIR)/xcheck.log 2>&1; \
		status=$$?; tail -8 $(NETSIM_DIR)/xcheck.log; test $$status -eq 0
	$(call netsim_judge,$(NETSIM_DIR)/xcheck.log)

netsim-bist: $(NETSIM_VERILATOR)
	test "$$(grep -E '^ *fakeram_256x128 ' $(NETLIST) | grep -cF '$(NETSIM_BRIDGE)')" = 1 \
		|| { echo "netsim: '$(NETSIM_BRIDGE)' must name exactly one macro instance of $(NETLIST)"; false; }
	$(NETSIM_RUN) +test=bist > $(NETSIM_DIR)/bist.log 2>&1; \
		status=$$?; head -3 $(NETSIM_DIR)/bist.log; test $$status -eq 0
	$(call netsim_judge,$(NETSIM_DIR)/bist.log)
	$(NETSIM_RUN) +test=bist '+sram_bridge=$(NETSIM_BRIDGE)' +expect_fail=$(NETSIM_BRIDGE_FLAG) \
		> $(NETSIM_DIR)/bist_fault.log 2>&1; status=$$?; head -3 $(NETSIM_DIR)/bist_fault.log; test $$status -eq 0
	$(call netsim_judge,$(NETSIM_DIR)/bist_fault.log)
