FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_PLATFORM_LIBS ?= $(FLOW_BUILD)/asap7/lib
OPENROAD ?= openroad -threads $(FLOW_THREADS) -exit -no_init
YOSYS ?= yosys
STAMP := flow/lib/stamp.sh
export FLOW_BUILD FLOW_HOME FLOW_PLATFORM_LIBS

# each stage runs in $(1), logs to $(2) and reports its run time
define run_stage
	@mkdir -p $(dir $(2))
	@echo "flow: $(basename $(2))"
	@/usr/bin/time -f "flow: $(notdir $(basename $(2))) took %e s" -o $(2).time $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); echo "flow: $(2) failed"; exit 1; }
	@cat $(2).time
endef

# run-time copies of the kit's Liberty, unpacked once, since ABC reads no compressed views
$(FLOW_PLATFORM_LIBS)/.unpacked:
	@mkdir -p $(dir $@)
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gzip -dc $$lib > $(dir $@)$$name ;; *) cp $$lib $(dir $@)$$name ;; esac; \
	done
	@touch $@

FORCE:

# levels
LEVEL_SOURCES_vault = rtl/common/*.sv rtl/vault/*.sv
LEVEL_SDC_vault = constraints/vault_func.sdc
LEVEL_TOP_vault = mvc_vault

# the quadrant reads the vault's RTL for its ports only, and places the vault's abstract
LEVEL_SOURCES_quadrant = rtl/common/*.sv rtl/quadrant/*.sv rtl/vault/*.sv
LEVEL_SDC_quadrant = constraints/quadrant_func.sdc
LEVEL_BLOCKS_quadrant = vault
LEVEL_TOP_quadrant = mvc_quadrant

# streaming: the cells' own layouts, and the LEFs that the DEF names
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_LEFS_vault = $(STREAM_CELL_LEFS)
STREAM_LEFS_quadrant = $(STREAM_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(FLOW_BUILD)/vault/vault.lef
# the fakeregfiles have no layout in the kit
STREAM_ALLOW_EMPTY_quadrant = fakeregfile.*

define level_rules
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_SETUP ?= flow/$(1)/setup.tcl
$(1)_VIEWS := $$(foreach block,$(LEVEL_BLOCKS_$(1)),$(FLOW_BUILD)/$$(block)/$$(block).lef $$(foreach corner,SS TT FF,$(FLOW_BUILD)/$$(block)/$$(block)_$$(corner).lib) \
    $(FLOW_BUILD)/$$(block)/$$(block)_SS_ports.tcl)
# FREEZE_BLOCKS=1 takes the blocks' views as they stand, without remaking them; their content still reruns a stage
$(1)_VIEW_TARGETS := $$(if $(FREEZE_BLOCKS),,$$($(1)_VIEWS))

$$($(1)_DIR)/.synth.stamp: FORCE
	@$(STAMP) $$@ $$(sort $$(wildcard $(LEVEL_SOURCES_$(1)))) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/synth.tcl flow/lib/abc_delay.script

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/.synth.stamp $(FLOW_PLATFORM_LIBS)/.unpacked
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(YOSYS) -c flow/lib/synth.tcl,$$($(1)_DIR)/1_synth.log)

$$($(1)_DIR)/.floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_VIEW_TARGETS) FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) $(LEVEL_SDC_$(1)) $$($(1)_SETUP) flow/$(1)/floorplan.tcl \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/report.tcl

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/.floorplan.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/floorplan.tcl,$$($(1)_DIR)/2_floorplan.log)

$$($(1)_DIR)/.global.stamp: $$($(1)_DIR)/2_floorplan.odb $$($(1)_VIEW_TARGETS) FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/2_floorplan.odb $$($(1)_VIEWS) $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/global_place.tcl flow/lib/scan.tcl

$$($(1)_DIR)/3_1_global.odb: $$($(1)_DIR)/.global.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/global_place.tcl,$$($(1)_DIR)/3_1_global.log)

$$($(1)_DIR)/.place.stamp: $$($(1)_DIR)/3_1_global.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/3_1_global.odb $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/place.tcl flow/lib/report.tcl

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/.place.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/place.tcl,$$($(1)_DIR)/3_place.log)

$$($(1)_DIR)/.cts.stamp: $$($(1)_DIR)/3_place.odb FORCE
	@$(STAMP) $$@ flow/$(1)/stages.tcl $$($(1)_DIR)/3_place.odb $(LEVEL_SDC_$(1)) $$($(1)_SETUP) flow/$(1)/clock.tcl \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/cts.tcl flow/lib/repair.tcl flow/lib/report.tcl \
	    flow/lib/port_registers.tcl

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/.cts.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/cts.tcl,$$($(1)_DIR)/4_cts.log)

$$($(1)_DIR)/.grt.stamp: $$($(1)_DIR)/4_cts.odb FORCE
	@$(STAMP) $$@ flow/$(1)/stages.tcl $$($(1)_DIR)/4_cts.odb $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    $$(wildcard flow/$(1)/bus_taps.tcl) $$(wildcard flow/$(1)/end_hold.tcl) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/grt.tcl flow/lib/repair.tcl flow/lib/end_hold.tcl flow/lib/report.tcl

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/.grt.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/grt.tcl,$$($(1)_DIR)/5_1_grt.log)

# a level's own edits after global routing, where it has them
$(1)_ROUTE_START = $$($(1)_DIR)/$$(if $$(wildcard flow/$(1)/pre_route.tcl),5_1_pre_route,5_1_grt).odb

$$($(1)_DIR)/.pre_route.stamp: $$($(1)_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/5_1_grt.odb $(LEVEL_SDC_$(1)) $$($(1)_SETUP) $$(wildcard flow/$(1)/pre_route.tcl) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/pre_route.tcl flow/lib/flavour.tcl

$$($(1)_DIR)/5_1_pre_route.odb: $$($(1)_DIR)/.pre_route.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/pre_route.tcl,$$($(1)_DIR)/5_1_pre_route.log)

$$($(1)_DIR)/.drt.stamp: $$($(1)_ROUTE_START) FORCE
	@$(STAMP) $$@ flow/$(1)/stages.tcl $$($(1)_ROUTE_START) $(LEVEL_SDC_$(1)) $$($(1)_SETUP) $$(wildcard flow/$(1)/end_hold.tcl) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/drt.tcl flow/lib/repair.tcl flow/lib/end_hold.tcl flow/lib/report.tcl

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/.drt.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/drt.tcl,$$($(1)_DIR)/5_2_route.log)

# a repair of the routed design, where the level asks for one
$(1)_FINAL_START = $$($(1)_DIR)/$$(if $$(wildcard flow/$(1)/eco.tcl),5_3_eco,5_2_route).odb

# the blocks' clock registers, from which the repair finds the mean arrival that flat timing counts port budgets from
$(1)_CLOCK_FIGURES := $$(foreach block,$(LEVEL_BLOCKS_$(1)),$$(foreach corner,SS FF,$(FLOW_BUILD)/$$(block)/$$(block)_$$(corner)_clocks.tcl))

$$($(1)_DIR)/.eco.stamp: $$($(1)_DIR)/5_2_route.odb $$(if $(FREEZE_BLOCKS),,$$($(1)_CLOCK_FIGURES)) FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/5_2_route.odb $$($(1)_CLOCK_FIGURES) $(LEVEL_SDC_$(1)) $$($(1)_SETUP) $$(wildcard flow/$(1)/eco.tcl) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/repair.tcl flow/lib/report.tcl \
	    flow/lib/end_hold.tcl flow/lib/extract.tcl flow/lib/flavour.tcl flow/lib/eco_shift.tcl flow/lib/port_skew.tcl \
	    constraints/$(1)_shift.sdc

# The fourth round's flavour swaps move clock edges that its own hold repair judges on the wires of the round
# before, and left CLK_Q hold at -1.5 ps at SS once extracted (quadrant-route-8), so a fifth round repairs hold alone.
# Rounds 6 to 19 of flow/quadrant/eco.tcl aim clock pins from tables measured on the databases of quadrant-route-8
# to -16, and run at dff1d10 only. Rounds 20 to 22 take the same steps with tables measured on quadrant-route-18,
# whose database rounds 1 to 5 rebuild on vault-route-7's views, round 23 with tables measured on
# quadrant-route-19, which rounds 1 to 22 rebuild, and round 24 with tables measured on quadrant-route-20, which
# rounds 1 to 23 rebuild.
$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/.eco.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=1 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=2 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_2.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=3 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_3.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=4 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_4.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=5 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_5.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=20 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_20.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=21 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_21.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=22 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_22.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=23 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_23.log)
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_ECO_ROUND=24 $(OPENROAD) flow/lib/eco.tcl,$$($(1)_DIR)/5_3_eco_24.log)

$$($(1)_DIR)/.final.stamp: $$($(1)_FINAL_START) FORCE
	@$(STAMP) $$@ flow/$(1)/stages.tcl $$($(1)_FINAL_START) $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/final.tcl flow/lib/report.tcl

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/.final.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/final.tcl,$$($(1)_DIR)/6_final.log)

# GDS from the final DEF and the cells' layouts
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/stream.py \
    $$(if $(FREEZE_BLOCKS),,$$(foreach block,$(LEVEL_BLOCKS_$(1)),$(FLOW_BUILD)/$$(block)/6_final.gds))
	$$(call run_stage,klayout -zz -r flow/lib/stream.py \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$$($(1)_DIR)/6_final.def \
	    -rd top_name=$(LEVEL_TOP_$(1)) \
	    -rd "lefs=$$(STREAM_LEFS_$(1))" \
	    -rd "gds_files=$(STREAM_CELL_GDS) $$(foreach block,$(LEVEL_BLOCKS_$(1)),$(FLOW_BUILD)/$$(block)/6_final.gds)" \
	    -rd "allow_empty=$(STREAM_ALLOW_EMPTY_$(1))" \
	    -rd out_file=$$@,$$($(1)_DIR)/6_gds.log)

# hand-off views: abstract and one timing view a corner, each corner in a session of its own, since with several
# corners loaded every view would take the slow clock-to-output
VIEW_STAGE ?= 6_final
$$($(1)_DIR)/.abstract.stamp: $$($(1)_DIR)/$$(VIEW_STAGE).odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/$$(VIEW_STAGE).odb flow/lib/platform.tcl flow/lib/load.tcl flow/lib/abstract.tcl

$$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/.abstract.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_VIEW_STAGE=$$(VIEW_STAGE) $(OPENROAD) flow/lib/abstract.tcl,$$($(1)_DIR)/7_abstract.log)

$$($(1)_DIR)/.timing_view.stamp: $$($(1)_DIR)/6_final.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/timing_view.tcl flow/lib/port_registers.tcl \
	    $$(wildcard flow/$(1)/timing_view.tcl)

$$($(1)_DIR)/$(1)_%.lib: $$($(1)_DIR)/.timing_view.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_CORNER=$$* $(OPENROAD) flow/lib/timing_view.tcl,$$($(1)_DIR)/7_timing_view_$$*.log)

# a vault's port-register arrival, written with its timing view
$$($(1)_DIR)/$(1)_%_ports.tcl: $$($(1)_DIR)/$(1)_%.lib ;

# each clock's registers and their mean latency, for a top's port budgets as flat timing counts them
$$($(1)_DIR)/.clock_registers.stamp: $$($(1)_DIR)/6_final.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef $(LEVEL_SDC_$(1)) $$($(1)_SETUP) \
	    flow/lib/platform.tcl flow/lib/load.tcl flow/lib/clock_registers.tcl

$$($(1)_DIR)/$(1)_%_clocks.tcl: $$($(1)_DIR)/.clock_registers.stamp
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_CORNER=$$* $(OPENROAD) flow/lib/clock_registers.tcl,$$($(1)_DIR)/7_clock_registers_$$*.log)

# picture of the placed level, cells coloured by unit
$(FLOW_BUILD)/$(1)_place.png: $$($(1)_DIR)/3_place.odb flow/lib/image.tcl flow/lib/image.py
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) $(OPENROAD) flow/lib/image.tcl,$$($(1)_DIR)/3_image.log)
	klayout -zz -r flow/lib/image.py -rd boxes=$$($(1)_DIR)/3_place.boxes -rd image=$$@ -rd width=1000

# picture of the routed level
$(FLOW_BUILD)/$(1)_route.png: $$($(1)_DIR)/6_final.odb flow/lib/image.tcl flow/lib/image.py
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_IMAGE_STAGE=6_final $(OPENROAD) flow/lib/image.tcl,$$($(1)_DIR)/6_image.log)
	klayout -zz -r flow/lib/image.py -rd boxes=$$($(1)_DIR)/6_final.boxes -rd image=$$@ -rd width=1000

$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/6_final.gds
$(1)-lef: $$($(1)_DIR)/$(1).lef
# the final stage writes the netlist and the extracted SPEF beside its database
$$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb ;

$(1)-views: $$($(1)_DIR)/$(1).lef $$(foreach corner,SS TT FF,$$($(1)_DIR)/$(1)_$$(corner).lib) $$($(1)_DIR)/6_final.gds \
    $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef $$(foreach corner,SS FF,$$($(1)_DIR)/$(1)_$$(corner)_clocks.tcl)
$(1)-image: $(FLOW_BUILD)/$(1)_place.png
$(1)-route-image: $(FLOW_BUILD)/$(1)_route.png

# fails on unconstrained endpoints, unmatched SDC objects, illegal placement or an unconnected supply
$(1)-check: $$($(1)_DIR)/3_place.odb
	$$(call run_stage,env FLOW_LEVEL=$(1) FLOW_SETUP=$$($(1)_SETUP) FLOW_CHECK_DB=$$< FLOW_CHECK_SDC=$$(or $$(CHECK_SDC),$(LEVEL_SDC_$(1))) \
	    $(OPENROAD) flow/lib/check_place.tcl,$$($(1)_DIR)/3_check.log)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-lef $(1)-views \
    $(1)-image $(1)-route-image $(1)-check
endef

$(eval $(call level_rules,vault))
$(eval $(call level_rules,quadrant))
