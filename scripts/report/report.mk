# physical reports of both levels: hold buffers, SLVT, utilization, clock trees and flat timing
REPORT_BUILD ?= $(FLOW_BUILD)/report
REPORT_DB_vault ?= $(FLOW_BUILD)/vault/6_final.odb
REPORT_DB_quadrant ?= $(FLOW_BUILD)/quadrant/6_final.odb
# the vault's utilization target is its starting one, so it is read at the floorplan
REPORT_DB_utilization_vault ?= $(FLOW_BUILD)/vault/2_floorplan.odb
REPORT_VAULT_OUT ?= $(FLOW_BUILD)/signoff/vault
REPORT_QUADRANT_OUT ?= $(FLOW_BUILD)/signoff/quadrant
STA ?= sta -no_init -exit
# the quadrant's sessions write their joined SPEF here and remove it once read
REPORT_WORK ?= $(REPORT_BUILD)
export REPORT_VAULT_OUT REPORT_QUADRANT_OUT REPORT_WORK

REPORT_LEVELS = vault quadrant
REPORT_PHYSICAL = hold_buffers slvt_share utilization
REPORT_MODES = func shift
REPORT_CORNERS = SS TT FF

.PHONY: report report-physical report-clock report-flat report-packer report-bad

report: report-physical report-clock report-flat report-packer

# each report keeps its log and prints its verdicts; a report without a verdict line fails too
define physical_report
report-$(1)-$(2): $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(REPORT_BUILD)
	REPORT_LEVEL=$(2) REPORT_DB=$(or $(REPORT_DB_$(1)_$(2)),$(REPORT_DB_$(2))) $(OPENROAD) scripts/report/$(1).tcl 2>&1 \
	    | tee $(REPORT_BUILD)/$(1)_$(2).log | grep '^report:'
report-physical: report-$(1)-$(2)
.PHONY: report-$(1)-$(2)
endef
$(foreach level,$(REPORT_LEVELS),$(foreach script,$(REPORT_PHYSICAL),$(eval $(call physical_report,$(script),$(level)))))

define clock_report
report-clock-$(1): $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(REPORT_BUILD)
	REPORT_LEVEL=$(1) $(STA) scripts/report/clock_tree.tcl 2>&1 | tee $(REPORT_BUILD)/clock_tree_$(1).log | grep '^report:'
report-clock: report-clock-$(1)
.PHONY: report-clock-$(1)
endef
$(foreach level,$(REPORT_LEVELS),$(eval $(call clock_report,$(level))))

# one mode and one corner per session; run them with make -j
define flat_report
report-flat-$(1)-$(2): $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(REPORT_BUILD)
	REPORT_MODE=$(1) REPORT_CORNER=$(2) $(STA) scripts/report/flat_timing.tcl 2>&1 \
	    | tee $(REPORT_BUILD)/flat_timing_$(1)_$(2).log | grep '^report:'
report-flat: report-flat-$(1)-$(2)
.PHONY: report-flat-$(1)-$(2)
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call flat_report,$(mode),$(corner)))))

# setup of the packer's select at SS by path group, with the vault as the timing view that the quadrant was built with
REPORT_VAULT_LIB ?= $(FLOW_BUILD)/vault/vault_SS.lib
PACKER_REPORT = REPORT_CORNER=SS REPORT_VAULT_LIB=$(REPORT_VAULT_LIB) $(STA) scripts/report/packer_select.tcl
report-packer: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(REPORT_BUILD)
	$(PACKER_REPORT) 2>&1 | tee $(REPORT_BUILD)/packer_select.log | grep '^report:'

# netlist and estimated parasitics of a flow database, in place of the sign-off output before sign-off
VIEW_DB ?= $(FLOW_BUILD)/vault/4_cts.odb
VIEW_LEVEL ?= vault
report-views: $(FLOW_PLATFORM_LIBS)/.unpacked
	REPORT_LEVEL=$(VIEW_LEVEL) REPORT_DB=$(VIEW_DB) VIEW_OUT=$(REPORT_BUILD)/views/$(VIEW_LEVEL) \
	    $(OPENROAD) scripts/report/estimated_views.tcl > $(REPORT_BUILD)/views_$(VIEW_LEVEL).log 2>&1

# Every report must fail on a bad input. Each input is built from a vault database with its clock tree, and the
# flat timing one sits in the quadrant named by REPORT_QUADRANT_OUT.
REPORT_BAD_DB ?= $(FLOW_BUILD)/vault/4_cts.odb
BAD = $(REPORT_BUILD)/bad

# expect_fail LOG ITEM: the report exited non-zero and printed a FAIL verdict on ITEM
expect_fail = grep -q '^report: FAIL $(2)' $(1) && echo "report: bad input fails $(2), as it must" \
    || { grep '^report:' $(1); echo "report: bad input did not fail $(2)"; exit 1; }

report-bad: report-bad-hold report-bad-slvt report-bad-utilization report-bad-clock report-bad-flat report-bad-annotation \
    report-bad-packer report-bad-sram-lead report-bad-input

report-bad-hold: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(BAD)
	SOURCE_DB=$(REPORT_BAD_DB) SOURCE_SDC=constraints/vault_func.sdc BAD_DB=$(BAD)/hold_margin.odb \
	    $(OPENROAD) tests/cases/report_hold_margin.tcl > $(BAD)/hold_margin_build.log 2>&1
	! REPORT_LEVEL=vault REPORT_DB=$(BAD)/hold_margin.odb $(OPENROAD) scripts/report/hold_buffers.tcl > $(BAD)/hold_margin.log 2>&1
	@$(call expect_fail,$(BAD)/hold_margin.log,hold_share/vault)

report-bad-slvt:
	@mkdir -p $(BAD)
	SOURCE_DB=$(REPORT_BAD_DB) BAD_DB=$(BAD)/slvt_swap.odb $(OPENROAD) tests/cases/report_slvt_swap.tcl > $(BAD)/slvt_swap_build.log 2>&1
	! REPORT_LEVEL=vault REPORT_DB=$(BAD)/slvt_swap.odb $(OPENROAD) scripts/report/slvt_share.tcl > $(BAD)/slvt_swap.log 2>&1
	@$(call expect_fail,$(BAD)/slvt_swap.log,slvt_share/vault)

report-bad-utilization:
	@mkdir -p $(BAD)
	SOURCE_DB=$(REPORT_BAD_DB) BAD_DB=$(BAD)/short_core.odb $(OPENROAD) tests/cases/report_short_core.tcl > $(BAD)/short_core_build.log 2>&1
	! REPORT_LEVEL=vault REPORT_DB=$(BAD)/short_core.odb $(OPENROAD) scripts/report/utilization.tcl > $(BAD)/short_core.log 2>&1
	@$(call expect_fail,$(BAD)/short_core.log,utilization/vault)

$(BAD)/slow_clock_leaf/layout/final.v: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(BAD)
	SOURCE_DB=$(REPORT_BAD_DB) BAD_DB=$(BAD)/slow_clock_leaf.odb $(OPENROAD) tests/cases/report_slow_clock_leaf.tcl \
	    > $(BAD)/slow_clock_leaf_build.log 2>&1
	REPORT_LEVEL=vault REPORT_DB=$(BAD)/slow_clock_leaf.odb VIEW_OUT=$(BAD)/slow_clock_leaf \
	    $(OPENROAD) scripts/report/estimated_views.tcl >> $(BAD)/slow_clock_leaf_build.log 2>&1

report-bad-clock: $(BAD)/slow_clock_leaf/layout/final.v
	! REPORT_LEVEL=vault REPORT_VAULT_OUT=$(BAD)/slow_clock_leaf $(STA) scripts/report/clock_tree.tcl > $(BAD)/clock_tree.log 2>&1
	@$(call expect_fail,$(BAD)/clock_tree.log,clock/CLK_V/vault/SS/skew)

# The good layout misses the port spread too, so the bad input must also break hold, which the good one meets.
report-bad-flat: $(BAD)/slow_clock_leaf/layout/final.v
	! REPORT_VAULT_OUT=$(BAD)/slow_clock_leaf $(STA) scripts/report/flat_timing.tcl > $(BAD)/flat_timing.log 2>&1
	@$(call expect_fail,$(BAD)/flat_timing.log,port_spread/SS/u_vault0)
	@$(call expect_fail,$(BAD)/flat_timing.log,hold/func/SS/CLK_V)

# the vault's SS parasitics without the first net of its kept formatter hierarchy
report-bad-annotation: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(BAD)
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 ~ /^u_formatter\// { formatter[$$1] = 1 } \
	    $$1 == "*D_NET" && dropped == "" && ($$2 in formatter || $$2 ~ /^u_formatter\//) { dropped = $$2; skip = 1 } \
	    !skip { print } skip && $$1 == "*END" { skip = 0 } END { exit dropped == "" }' \
	    $(REPORT_VAULT_OUT)/parasitics/SS.spef > $(BAD)/formatter_net.spef
	! REPORT_VAULT_SPEF=$(BAD)/formatter_net.spef $(STA) scripts/report/flat_timing.tcl > $(BAD)/formatter_net.log 2>&1
	@$(call expect_fail,$(BAD)/formatter_net.log,annotation/quadrant)

# the packer's select against a CLK_Q that is too fast, and with its registers looked for in another instance; both
# read the quadrant named by REPORT_QUADRANT_OUT
report-bad-packer: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(BAD)
	SOURCE_SDC=constraints/quadrant_func.sdc BAD_SDC=$(BAD)/packer_fast_clock.sdc $(STA) tests/cases/report_packer_fast_clock.tcl \
	    > $(BAD)/packer_fast_clock_build.log 2>&1
	! REPORT_SDC=$(BAD)/packer_fast_clock.sdc $(PACKER_REPORT) > $(BAD)/packer_fast_clock.log 2>&1
	@$(call expect_fail,$(BAD)/packer_fast_clock.log,packer/SS/packer_select -)
	! REPORT_PACKER=u_distributor $(PACKER_REPORT) > $(BAD)/packer_scope.log 2>&1
	@$(call expect_fail,$(BAD)/packer_scope.log,packer_select stopped: no register)

# the quadrant named by REPORT_QUADRANT_OUT with one SRAM clock pin on the clock port's own net
report-bad-sram-lead: $(FLOW_PLATFORM_LIBS)/.unpacked
	@mkdir -p $(BAD)
	SOURCE_NETLIST=$(REPORT_QUADRANT_OUT)/layout/final.v BAD_NETLIST=$(BAD)/sram_on_port.v \
	    tclsh tests/cases/report_sram_on_port.tcl > $(BAD)/sram_on_port_build.log 2>&1
	! REPORT_LEVEL=quadrant REPORT_QUADRANT_NETLIST=$(BAD)/sram_on_port.v $(STA) scripts/report/clock_tree.tcl \
	    > $(BAD)/sram_on_port.log 2>&1
	@$(call expect_fail,$(BAD)/sram_on_port.log,sram_lead/SS/u_column0.u_header_sram.u_macro/rclk)

# inputs that can't be read: a missing database and an empty SPEF
report-bad-input: $(BAD)/slow_clock_leaf/layout/final.v
	! REPORT_LEVEL=vault REPORT_DB=$(BAD)/missing.odb $(OPENROAD) scripts/report/hold_buffers.tcl > $(BAD)/missing_db.log 2>&1
	@$(call expect_fail,$(BAD)/missing_db.log,hold_buffers stopped)
	rm -rf $(BAD)/empty_spef
	mkdir -p $(BAD)/empty_spef/parasitics
	cp -r $(BAD)/slow_clock_leaf/layout $(BAD)/empty_spef/
	touch $(BAD)/empty_spef/parasitics/SS.spef
	! REPORT_LEVEL=vault REPORT_VAULT_OUT=$(BAD)/empty_spef $(STA) scripts/report/clock_tree.tcl > $(BAD)/empty_spef.log 2>&1
	@$(call expect_fail,$(BAD)/empty_spef.log,clock_tree stopped)

.PHONY: report-views report-bad-hold report-bad-slvt report-bad-utilization report-bad-clock report-bad-flat \
    report-bad-annotation report-bad-packer report-bad-sram-lead report-bad-input
