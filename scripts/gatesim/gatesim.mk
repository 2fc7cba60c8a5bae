GATESIM_DIR ?= $(FLOW_BUILD)/gatesim
GATESIM_JOBS ?= 3
export GATESIM_JOBS

# netlists, by default written from the placed databases; point these at signoff's final.v to simulate those
GATESIM_VAULT_DB ?= $(FLOW_BUILD)/vault/3_place.odb
GATESIM_QUADRANT_DB ?= $(FLOW_BUILD)/quadrant/3_place.odb
GATESIM_VAULT_NETLIST ?= $(GATESIM_DIR)/vault.v
GATESIM_QUADRANT_NETLIST ?= $(GATESIM_DIR)/quadrant.v

$(GATESIM_DIR)/vault.v: $(GATESIM_VAULT_DB) scripts/gatesim/export_netlist.tcl
	@mkdir -p $(dir $@)
	GATESIM_DB=$< GATESIM_NETLIST=$@ openroad -exit -no_init scripts/gatesim/export_netlist.tcl > $@.log 2>&1

$(GATESIM_DIR)/quadrant.v: $(GATESIM_QUADRANT_DB) scripts/gatesim/export_netlist.tcl
	@mkdir -p $(dir $@)
	GATESIM_DB=$< GATESIM_NETLIST=$@ openroad -exit -no_init scripts/gatesim/export_netlist.tcl > $@.log 2>&1

# cell models
# The generated models serve both simulations. GATESIM_CELLS=kit runs the reset simulations on the kit's own RVT
# models instead, read in place, with LVT and SLVT names mapped onto them.
GATESIM_CELLS ?= liberty
GATESIM_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,$(GATESIM_KIT_DIR)/asap7sc7p5t_$(group).v)

$(GATESIM_DIR)/liberty_models.v: scripts/gatesim/liberty_models.tcl $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(dir $@)
	tclsh $< $@ $(FLOW_PLATFORM_LIBS)/asap7sc7p5t_*VT_SS_*.lib \
	    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(GATESIM_DIR)/kit_aliases.v: scripts/gatesim/cell_aliases.tcl
	@mkdir -p $(dir $@)
	tclsh $< $@ $(GATESIM_KIT_MODELS)

GATESIM_RESET_MODELS_liberty = $(GATESIM_DIR)/liberty_models.v
GATESIM_RESET_MODELS_kit = $(GATESIM_DIR)/kit_aliases.v $(GATESIM_KIT_MODELS)
GATESIM_RESET_MODELS = $(GATESIM_RESET_MODELS_$(GATESIM_CELLS))
GATESIM_SCAN_MODELS = $(GATESIM_DIR)/liberty_models.v

.PHONY: gatesim gatesim-reset gatesim-scan gatesim-bad
.PHONY: gatesim-reset-vault gatesim-reset-quadrant gatesim-scan-vault gatesim-scan-quadrant
.PHONY: gatesim-bad-reset-vault gatesim-bad-reset-quadrant gatesim-bad-scan-vault gatesim-bad-scan-quadrant

gatesim: gatesim-reset gatesim-scan
gatesim-reset: gatesim-reset-vault gatesim-reset-quadrant
gatesim-scan: gatesim-scan-vault gatesim-scan-quadrant
gatesim-bad: gatesim-bad-reset-vault gatesim-bad-reset-quadrant gatesim-bad-scan-vault gatesim-bad-scan-quadrant

# four-state reset simulations (Icarus)
gatesim-reset-vault: $(GATESIM_RESET_MODELS) $(GATESIM_VAULT_NETLIST)
	scripts/gatesim/reset.sh vault $(GATESIM_DIR)/reset_vault $^

gatesim-reset-quadrant: $(GATESIM_RESET_MODELS) $(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)
	scripts/gatesim/reset.sh quadrant $(GATESIM_DIR)/reset_quadrant $^

# scan shift simulations (chains traced by OpenROAD, shifted in Verilator)
gatesim-scan-vault: $(GATESIM_SCAN_MODELS) $(GATESIM_VAULT_NETLIST)
	scripts/gatesim/scan.sh vault $(GATESIM_DIR)/scan_vault $^

gatesim-scan-quadrant: $(GATESIM_SCAN_MODELS) $(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)
	scripts/gatesim/scan.sh quadrant $(GATESIM_DIR)/scan_quadrant $^

# The same checks on broken copies of the netlists, which must fail. A control flop that holds its state loses its
# reset term, or the scan input of one flop is cut and the shift is checked against the lengths traced before. The
# quadrant's cut is in its own netlist, on a top flop, so that the vault's netlist is shared as before.
GATESIM_BAD = $(GATESIM_DIR)/bad
GATESIM_READ = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init

gatesim-bad-reset-vault: $(GATESIM_RESET_MODELS) $(GATESIM_VAULT_NETLIST)
	@mkdir -p $(GATESIM_BAD)
	GATESIM_NETLISTS="$(GATESIM_VAULT_NETLIST)" GATESIM_TOP=mvc_vault GATESIM_FLOP='restarting$$_*' \
	    GATESIM_RESET=rst_v_n GATESIM_BAD_NETLIST=$(GATESIM_BAD)/vault_reset_term.v \
	    $(GATESIM_READ) tests/cases/gatesim_reset_term.tcl > $(GATESIM_BAD)/vault_reset_term.log 2>&1
	! scripts/gatesim/reset.sh vault $(GATESIM_BAD)/reset_vault $(GATESIM_RESET_MODELS) $(GATESIM_BAD)/vault_reset_term.v
	grep -q '^GATESIM X ' $(GATESIM_BAD)/reset_vault/reset.log
	@echo "gatesim: the reset check fails on the vault whose restart flop has no reset, as it must"

gatesim-bad-reset-quadrant: $(GATESIM_RESET_MODELS) $(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)
	@mkdir -p $(GATESIM_BAD)
	GATESIM_NETLISTS="$(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)" GATESIM_TOP=mvc_quadrant \
	    GATESIM_FLOP='u_distributor.state*' GATESIM_RESET=rst_q_n \
	    GATESIM_BAD_NETLIST=$(GATESIM_BAD)/quadrant_reset_term.v \
	    $(GATESIM_READ) tests/cases/gatesim_reset_term.tcl > $(GATESIM_BAD)/quadrant_reset_term.log 2>&1
	! scripts/gatesim/reset.sh quadrant $(GATESIM_BAD)/reset_quadrant $(GATESIM_RESET_MODELS) \
	    $(GATESIM_BAD)/quadrant_reset_term.v
	grep -q '^GATESIM X ' $(GATESIM_BAD)/reset_quadrant/reset.log
	@echo "gatesim: the reset check fails on the quadrant whose distributor state has no reset, as it must"

gatesim-bad-scan-vault: $(GATESIM_SCAN_MODELS) $(GATESIM_VAULT_NETLIST)
	@mkdir -p $(GATESIM_BAD)
	test -f $(GATESIM_DIR)/scan_vault/traced_chains.svh
	GATESIM_NETLISTS="$(GATESIM_VAULT_NETLIST)" GATESIM_TOP=mvc_vault GATESIM_CHAIN=2 GATESIM_POSITION=700 \
	    GATESIM_BAD_NETLIST=$(GATESIM_BAD)/vault_cut_scan.v \
	    $(GATESIM_READ) tests/cases/gatesim_cut_scan.tcl > $(GATESIM_BAD)/vault_cut_scan.log 2>&1
	! GATESIM_EXPECT=$(GATESIM_DIR)/scan_vault/traced_chains.svh \
	    scripts/gatesim/scan.sh vault $(GATESIM_BAD)/scan_vault $(GATESIM_SCAN_MODELS) $(GATESIM_BAD)/vault_cut_scan.v
	grep -q '^chain 2: BROKEN' $(GATESIM_BAD)/scan_vault/trace.log
	grep -q '^GATESIM chain 2: FAIL' $(GATESIM_BAD)/scan_vault/scan.log
	@echo "gatesim: the trace and the shift both fail on the vault's cut chain, as they must"

gatesim-bad-scan-quadrant: $(GATESIM_SCAN_MODELS) $(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)
	@mkdir -p $(GATESIM_BAD)
	test -f $(GATESIM_DIR)/scan_quadrant/traced_chains.svh
	GATESIM_NETLISTS="$(GATESIM_QUADRANT_NETLIST) $(GATESIM_VAULT_NETLIST)" GATESIM_TOP=mvc_quadrant GATESIM_CHAIN=5 \
	    GATESIM_POSITION=20 GATESIM_BAD_NETLIST=$(GATESIM_BAD)/quadrant_cut_scan.v \
	    $(GATESIM_READ) tests/cases/gatesim_cut_scan.tcl > $(GATESIM_BAD)/quadrant_cut_scan.log 2>&1
	! GATESIM_EXPECT=$(GATESIM_DIR)/scan_quadrant/traced_chains.svh \
	    scripts/gatesim/scan.sh quadrant $(GATESIM_BAD)/scan_quadrant $(GATESIM_SCAN_MODELS) \
	    $(GATESIM_BAD)/quadrant_cut_scan.v $(GATESIM_VAULT_NETLIST)
	grep -q '^chain 5: BROKEN' $(GATESIM_BAD)/scan_quadrant/trace.log
	grep -q '^GATESIM chain 5: FAIL' $(GATESIM_BAD)/scan_quadrant/scan.log
	@echo "gatesim: the trace and the shift both fail on the quadrant's cut chain, as they must"
