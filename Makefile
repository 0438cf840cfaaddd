# ==============================================================================
# Makefile          Build and check flow of the SCCA block
# ==============================================================================

DESIGN       := scca
TOP          := scca_top
THREADS      ?= 4
# Top parameters for a size study, as NAME=VALUE (the design is LANES=18)
PARAMETERS   ?=
BUILD_DIR    ?= build
BLOCK_DIR    ?= $(BUILD_DIR)/$(DESIGN)
DESIGN_JSON  ?= design.json
SIGNOFF_TOML ?= signoff/$(DESIGN).toml
SIGNOFF_OUT  ?= $(BLOCK_DIR)/signoff/full
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL list is read from the design description, so synthesis, simulation
# and sign-off read the same files in the same order.
json_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import glob, json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(name for pattern in value for name in (sorted(glob.glob(pattern)) or [pattern])))' $(DESIGN_JSON) $(1)))

RTL_FILES   := $(call json_list,files)
INC_DIRS    := $(call json_list,inc)
SDC_FUNC    := constraints/$(DESIGN)_func.sdc
SDC_SHIFT   := constraints/$(DESIGN)_shift.sdc
SDC_HELPER  := /opt/signoff

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first and gives the flip-flops, RVT and SLVT follow.
VT_FLAVOURS  := L R SL
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
cell_libs     = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SRAM_LIB     := $(LIB_DIR)/fakeram_256x128.lib
LIBS_SLOW    := $(call cell_libs,SS) $(SRAM_LIB)
LIBS_FAST    := $(call cell_libs,FF) $(SRAM_LIB)
LIBS_TYPICAL := $(call cell_libs,TT) $(SRAM_LIB)

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Weak and fractional drives as the platform bars them, scan flops (the layout
# swaps them in), and the flip-flops that have no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs and settings changes. The stamp
# is rewritten only then, so make's date test on it follows content.
STAMP_DIR := $(BLOCK_DIR)/stamps

# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR        := $(BLOCK_DIR)/synth
NETLIST          := $(SYNTH_DIR)/$(DESIGN).v

# $(call synth_env,FOLDER,RTL FILES)
synth_env = TOP=$(TOP) SYNTH_DIR=$(1) NETLIST=$(1)/$(DESIGN).v \
            RTL_FILES='$(2)' INC_DIRS='$(INC_DIRS)' \
            LIBERTY_FILES='$(LIBS_SLOW)' LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
            DONT_USE_CELLS='$(DONT_USE)' SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SDC_HELPER) \
            PARAMETERS='$(PARAMETERS)'

# The netlist is the same at any thread count, so THREADS is no input.
# $(call synthesis,TARGET,FOLDER,RTL FILES)
define synthesis
.PHONY: $(1)
$(1): $(2)/$(DESIGN).v

$(STAMP_DIR)/$(1): FORCE
	$$(call stamp,$$@,$(DESIGN_JSON) $(3) $(SDC_FUNC) $(SDC_SHIFT) tools/synth.tcl tools/tools.mk,$$(call synth_env,$(2),$(3)))

$(2)/$(DESIGN).v: $(STAMP_DIR)/$(1)
	rm -rf $(2) && mkdir -p $(2)
	$$(TOOL_VERSIONS) > $(2)/versions.txt 2>&1
	$$(call synth_env,$(2),$(3)) THREADS=$$(THREADS) $$(call synthesize,$(2)) > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
	cp $(SDC_FUNC) $(SDC_SHIFT) $(2)/
	@cat $(2)/summary.rpt
endef

$(eval $(call synthesis,synth,$(SYNTH_DIR),$(RTL_FILES)))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Each stage script reads the database of the stage before it from BLOCK_DIR
# and writes its own as NAME.odb and NAME.def there. The scan swap is part of
# the floorplan, and the chains are stitched during placement.
FLOORPLAN_DB  := $(BLOCK_DIR)/1_floorplan.odb
PDN_DB        := $(BLOCK_DIR)/2_pdn.odb
PLACE_DB      := $(BLOCK_DIR)/3_place.odb
BUMPS         := $(BLOCK_DIR)/power_sources.toml
BUMP_MAP      := $(BLOCK_DIR)/bumps.csv
BUMP_TABLE    := $(BLOCK_DIR)/bumps.txt
# Every stage reruns when the library that it sources or a hook changes. The
# hook of the hand-off timing models is read by those alone.
MODEL_HOOK    := $(wildcard tools/hooks/model.tcl)
LAYOUT_COMMON := flow/tables.tcl flow/scan.tcl flow/timing.tcl $(filter-out $(MODEL_HOOK),$(wildcard tools/hooks/*.tcl))
LOG_DIR       := $(BLOCK_DIR)/logs

# Placement regions are for a comparison run alone (runs/, R08).
PLACE_REGIONS ?= 0

LAYOUT_ENV     = BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_REGIONS=$(PLACE_REGIONS) \
                 SYNTH_NETLIST=$(NETLIST) SDC_FILE=$(SYNTH_DIR)/$(notdir $(SDC_FUNC)) \
                 SDC_SHIFT_FILE=$(SYNTH_DIR)/$(notdir $(SDC_SHIFT)) DONT_USE_CELLS='$(DONT_USE)'

# $(call layout_stage,TARGET,SCRIPT,DATABASE,PREVIOUS DATABASE AND OTHER INPUTS)
define layout_stage
.PHONY: $(1)
$(1): $(3)

$(STAMP_DIR)/$(1): FORCE $(4)
	$$(call stamp,$$@,$(2) $$(LAYOUT_COMMON) $(4) $(SDC_FUNC) $(SDC_SHIFT),$$(LAYOUT_ENV))

$(3) $(3:.odb=.def) &: $(STAMP_DIR)/$(1)
	@mkdir -p $(LOG_DIR)
	rm -f $(3) $(3:.odb=.def)
	$$(LAYOUT_ENV) $$(call layout,$(2),$(LOG_DIR)/$(1).log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	@test -s $(3) -a -s $(3:.odb=.def) || { echo "$(2) wrote no $(3) and $(3:.odb=.def)"; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(FLOORPLAN_DB),$(NETLIST) flow/pin_places.tcl))
# The grid lands its M9 pieces under the bumps, so it follows the bump map.
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(PDN_DB),$(FLOORPLAN_DB) $(BUMP_MAP)))
$(eval $(call layout_stage,place,flow/place.tcl,$(PLACE_DB),$(PDN_DB) flow/spares.tcl))

# The equivalence check reads Verilog, which the stages do not write.
$(BLOCK_DIR)/%.v: $(BLOCK_DIR)/%.odb $(EXPORT_SCRIPT)
	$(LAYOUT_ENV) STAGE_DB=$< VERILOG_OUT=$@ \
	    $(call layout,$(EXPORT_SCRIPT),$(LOG_DIR)/$*_export.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$*_export.log; exit 1; }

# The README's picture of the final layout. The router draws no pictures, so
# OpenROAD renders the DEF.
PICTURE_STAGE ?= 6_final
PICTURE := doc/images/$(DESIGN)_$(PICTURE_STAGE).png

.PHONY: picture
picture: $(BLOCK_DIR)/$(PICTURE_STAGE).def
	@mkdir -p $(dir $(PICTURE)) $(LOG_DIR)
	BLOCK_DIR=$(BLOCK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$(PICTURE) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/picture.log; exit 1; }

# Picture of the clock gate of SRAM A4 beside the SRAM's clock pin, window in um
GATE_INSTANCE := g_copy\[0\].g_bank\[4\].u_sram.u_gate.u_icg
GATE_WINDOW   := 96 80 116 94

.PHONY: gate-map
gate-map: | $(FINAL_DEF)
	@mkdir -p doc/images
	python3 scripts/gate_map.py $(FINAL_DEF) doc/images/$(DESIGN)_sram_gate.png --lef $(CELL_LEFS) $(SRAM_LEF) \
	    --gate '$(GATE_INSTANCE)' --window $(GATE_WINDOW) --scale 80

# ------------------------------------------------------------------------------
# Clock tree, routing and final
# ------------------------------------------------------------------------------

# The stages from the tree on share flow/stages.tcl. The ECO stage repairs
# timing on the extracted routed design and leaves it as it is when timing is
# met there.
CTS_DB       := $(BLOCK_DIR)/4_cts.odb
ROUTE_DB     := $(BLOCK_DIR)/5_route.odb
ECO_DB       := $(BLOCK_DIR)/6_eco.odb
FINAL_DB     := $(BLOCK_DIR)/6_final.odb
FINAL_DEF    := $(FINAL_DB:.odb=.def)
FINAL_GDS    := $(FINAL_DB:.odb=.gds)
STAGE_STEPS  := flow/stages.tcl

$(eval $(call layout_stage,cts,flow/cts.tcl,$(CTS_DB),$(PLACE_DB) $(STAGE_STEPS)))
$(eval $(call layout_stage,route,flow/route.tcl,$(ROUTE_DB),$(CTS_DB) $(STAGE_STEPS)))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(ECO_DB),$(ROUTE_DB) $(STAGE_STEPS)))
$(eval $(call layout_stage,final,flow/final.tcl,$(FINAL_DB),$(ECO_DB) $(STAGE_STEPS)))

# The GDS is the final DEF with the cells' layouts merged in. The SRAM has a
# LEF view alone and stays an empty cell, which sign-off takes as a black box.
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS   := flow/gds.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(CELL_GDS) \
                $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ENV       = DESIGN_TOP=$(TOP) EMPTY_CELLS='fakeram_256x128'

.PHONY: gds
gds: $(FINAL_GDS)

$(STAMP_DIR)/gds: FORCE $(FINAL_DEF)
	$(call stamp,$@,$(GDS_INPUTS),$(GDS_ENV))

$(FINAL_GDS): $(STAMP_DIR)/gds
	@mkdir -p $(LOG_DIR)
	rm -f $@
	$(GDS_ENV) python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
	    --def $(FINAL_DEF) --out $@ > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views of the final layout for the chip's top. The abstract, the netlist and
# each corner's parasitics come from one run a corner. Each mode's timing model
# and plain SDC come from a run of their own at each corner on the hand-off
# netlist and parasitics, the model from the SDC without its driving cells.
# The plain SDC is resolved by OpenROAD, the timer of sign-off.
HANDOFF_DIR     := $(BLOCK_DIR)/handoff
HANDOFF_VIEW    := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_INPUTS  := flow/handoff.tcl flow/tables.tcl $(FINAL_DB)
HANDOFF_TIMING  := flow/budgets.tcl flow/tables.tcl
HANDOFF_ENV      = $(LAYOUT_ENV) TOP=$(TOP) DESIGN=$(DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) \
                   HANDOFF_STAGE=$(notdir $(FINAL_DB:.odb=))

# $(call handoff_corner,CORNER)
handoff_corner = mkdir -p $(HANDOFF_DIR) $(LOG_DIR) && \
                 $(HANDOFF_ENV) HANDOFF_CORNER=$(1) \
                     $(call layout,flow/handoff.tcl,$(LOG_DIR)/handoff_$(1).log) > /dev/null 2>&1 \
                 || { tail -n 30 $(LOG_DIR)/handoff_$(1).log; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).gds $(HANDOFF_VIEW)_bumps.txt $(HANDOFF_VIEW)_spares.txt \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef \
             $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode)_$(corner).lib $(HANDOFF_VIEW)_$(mode)_$(corner).sdc))

$(HANDOFF_VIEW)_SS.spef $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_spares.txt &: $(HANDOFF_INPUTS)
	$(call handoff_corner,SS)

$(HANDOFF_VIEW)_FF.spef &: $(HANDOFF_INPUTS)
	$(call handoff_corner,FF)

# $(call handoff_mode,MODE,CORNER)
define handoff_mode
$(HANDOFF_VIEW)_$(1)_$(2).lib: flow/handoff_model.tcl $(MODEL_HOOK) $(HANDOFF_TIMING) $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_$(2).spef constraints/$(DESIGN)_$(1).sdc
	$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) SDC_FILE=constraints/$(DESIGN)_$(1).sdc \
	    HANDOFF_NETLIST=$(HANDOFF_VIEW).v HANDOFF_SPEF=$(HANDOFF_VIEW)_$(2).spef HANDOFF_MODEL=$$@ \
	    $$(call layout,flow/handoff_model.tcl,$(LOG_DIR)/handoff_$(1)_$(2)_model.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/handoff_$(1)_$(2)_model.log; exit 1; }

$(HANDOFF_VIEW)_$(1)_$(2).sdc: flow/handoff_sdc.tcl $(HANDOFF_TIMING) $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_$(2).spef constraints/$(DESIGN)_$(1).sdc
	$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) SDC_FILE=constraints/$(DESIGN)_$(1).sdc \
	    HANDOFF_NETLIST=$(HANDOFF_VIEW).v HANDOFF_SPEF=$(HANDOFF_VIEW)_$(2).spef HANDOFF_SDC=$$@ \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(LOG_DIR)/handoff_$(1)_$(2)_sdc.log \
	    flow/handoff_sdc.tcl > /dev/null 2>&1 || { tail -n 30 $(LOG_DIR)/handoff_$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(mode),$(corner)))))

$(HANDOFF_VIEW).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_VIEW)_bumps.txt: $(BUMP_TABLE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Bump map
# ------------------------------------------------------------------------------

# Sign-off feeds the grid at the bumps that flow/bumps.tcl places over the
# outline, and its configuration includes them, so every sign-off run needs
# the floorplan.
$(STAMP_DIR)/bumps: FORCE $(FLOORPLAN_DB)
	$(call stamp,$@,flow/bumps.tcl $(LAYOUT_COMMON) $(FLOORPLAN_DB),$(LAYOUT_ENV))

$(BUMPS) $(BUMP_MAP) $(BUMP_TABLE) &: $(STAMP_DIR)/bumps
	@mkdir -p $(LOG_DIR)
	rm -f $(BUMPS) $(BUMP_MAP) $(BUMP_TABLE)
	$(LAYOUT_ENV) $(call layout,flow/bumps.tcl,$(LOG_DIR)/bumps.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/bumps.log; exit 1; }
	@test -s $(BUMPS) -a -s $(BUMP_MAP) -a -s $(BUMP_TABLE) \
	    || { echo "flow/bumps.tcl wrote no $(BUMPS), $(BUMP_MAP) and $(BUMP_TABLE)"; exit 1; }

# Sign-off reads the committed copy, so that the bench needs no floorplan.
# bumps-check fails when the copy differs from the map of this outline.
BUMPS_COPY := signoff/$(DESIGN)_bumps.toml

.PHONY: bumps bumps-check
bumps: $(BUMPS)

bumps-check: $(BUMPS)
	@cmp -s $(BUMPS) $(BUMPS_COPY) || { diff $(BUMPS) $(BUMPS_COPY) | head -n 20; \
	    echo "$(BUMPS_COPY) differs from the map of this outline: copy $(BUMPS) over it"; exit 1; }

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# The grid is fed at the bumps, each SRAM draws its full power and the logic
# budget is spread over the placed cells. The run fails above the limit.
IR_STAGE ?= 3_place
IR_LOGIC_MW ?=

.PHONY: ir
ir: $(BLOCK_DIR)/$(IR_STAGE).odb $(BUMPS)
	@mkdir -p $(LOG_DIR)
	$(LAYOUT_ENV) IR_STAGE=$(IR_STAGE) IR_LOGIC_MW=$(IR_LOGIC_MW) $(call layout,flow/ir.tcl,$(LOG_DIR)/ir_$(IR_STAGE).log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/ir_$(IR_STAGE).log; exit 1; }
	@cat $(BLOCK_DIR)/ir/$(IR_STAGE).rpt

# The hand-off figure is taken on the final layout at 1.25 times the workload
# power of sign-off's power check, with each instance's power from its table
# (each SRAM's Liberty power plus the 6 mW that sign-off adds). The limit is
# then 3% per rail, and a drop map of each rail is drawn.
# The table of the last whole sign-off run serves; without one, a run of the
# power check alone writes it into the same folder.
POWER_TABLE    := $(SIGNOFF_OUT)/power/instances.tsv
IR_HANDOFF_DIR := $(BLOCK_DIR)/ir_handoff
IR_PEAK        := 1.25

# Under make signoff the whole sign-off run writes the table, and a power
# check of its own must not start in the same folder beside it. make looks
# for the table before that run writes it, so the recipe looks again: a run
# of the power check would empty the folder of the whole run.
$(POWER_TABLE): $(FINAL_DEF) $(FINAL_GDS) | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-run)
	@if [[ -s $@ && $@ -nt $(FINAL_DEF) && $@ -nt $(FINAL_GDS) ]]; then \
	    echo "power table of the last whole sign-off run: $@"; \
	else \
	    echo "signoff run $(SIGNOFF_TOML) -j $(THREADS) --only power --out $(SIGNOFF_OUT)"; \
	    signoff run $(SIGNOFF_TOML) -j $(THREADS) --only power --out $(SIGNOFF_OUT); \
	fi
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

# $(call ir_peak,FOLDER,POWER TABLE,SOURCE FOLDER,LOG)
ir_peak = $(LAYOUT_ENV) IR_STAGE=$(notdir $(FINAL_DB:.odb=)) IR_DIR=$(1) IR_POWER=$(2) IR_SOURCES=$(3) \
              IR_SCALE=$(IR_PEAK) $(call layout,flow/ir.tcl,$(4))

.PHONY: ir-handoff ir-handoff-bad
ir-handoff: $(FINAL_DB) $(FINAL_DEF) $(BUMPS) $(POWER_TABLE)
	@mkdir -p $(IR_HANDOFF_DIR) $(LOG_DIR)
	$(call ir_peak,$(IR_HANDOFF_DIR),$(POWER_TABLE),$(BLOCK_DIR),$(LOG_DIR)/ir_handoff.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/ir_handoff.log; exit 1; }
	for rail in VDD VSS; do \
	    python3 flow/ir_map.py $(IR_HANDOFF_DIR)/$$rail.voltage.csv $(IR_HANDOFF_DIR)/$$rail.png --rail $$rail \
	        --report $(IR_HANDOFF_DIR)/$(notdir $(FINAL_DB:.odb=)).rpt --def $(FINAL_DEF); done
	@cat $(IR_HANDOFF_DIR)/$(notdir $(FINAL_DB:.odb=)).rpt

# The damaged feed has lost the two VDD bumps nearest SRAM A0 at the
# southwest corner, and the damaged power table its second half. It needs
# the routed build, so it does not run in CI.
IR_LOST_BUMPS := 22.530,23.795 72.530,73.795

ir-handoff-bad: $(FINAL_DB) $(FINAL_DEF) $(BUMPS) $(POWER_TABLE)
	@$(make_scratch); \
	cp $(BLOCK_DIR)/bumps_VSS.vsrc "$$scratch/"; \
	awk -F, -v lost='$(IR_LOST_BUMPS)' 'BEGIN { count = split(lost, sites, " ") } \
	     { for (i = 1; i <= count; i++) { split(sites[i], site, ","); \
	           if (($$1 - site[1])^2 < 64 && ($$2 - site[2])^2 < 64) next } print }' \
	    $(BLOCK_DIR)/bumps_VDD.vsrc > "$$scratch/bumps_VDD.vsrc"; \
	test $$(( $$(wc -l < $(BLOCK_DIR)/bumps_VDD.vsrc) - $$(wc -l < "$$scratch/bumps_VDD.vsrc") )) -eq 48 \
	    || { echo "$@: no two VDD bumps of 24 feed points to take away"; exit 1; }; \
	$(call expect_fail,two-vdd-bumps-lost,over the limit of 3.0%,$(call ir_peak,"$$scratch/lost",$(POWER_TABLE),"$$scratch","$$scratch/lost.log")); \
	head -n $$(( $$(wc -l < $(POWER_TABLE)) / 2 )) $(POWER_TABLE) > "$$scratch/half.tsv"; \
	$(call expect_fail,half-power-table,has no instance,$(call ir_peak,"$$scratch/half","$$scratch/half.tsv",$(BLOCK_DIR),"$$scratch/half.log")); \
	$(call expect_fail,missing-power-table,cannot read the power table,$(call ir_peak,"$$scratch/missing","$$scratch/missing.tsv",$(BLOCK_DIR),"$$scratch/missing.log"))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Sign-off's job count changes no result, so it may exceed the layout's.
SIGNOFF_JOBS ?= 8
SIGNOFF_RUN   = signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS)
PLACED_DEF   := $(PLACE_DB:.odb=.def)
EARLY_DB     ?= $(PLACED_DEF)
LAST_DB      ?= $(FINAL_DB)
EQUIV_DIR    := $(BLOCK_DIR)/equiv
EQUIV_NETLIST = $(EQUIV_DIR)/$(notdir $(LAST_DB:.odb=.v))
FLOORPLAN_CHECK = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py

# To check a layout without remaking it, give make -o with the full path of
# the stage database and DEF (and of the netlist for equiv).
.PHONY: early check check-bad bench equiv
early: $(EARLY_DB)
	$(SIGNOFF_RUN) --out $(BLOCK_DIR)/signoff/early --early $(EARLY_DB)

check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --sdc $(SDC_FUNC) --sdc $(SDC_SHIFT) $(PLACED_DEF)

# The mutants run the whole bench on each changed RTL, so they take the most
# time of the checks. Coverage runs the bench once more, instrumented.
bench:
	$(SIGNOFF_RUN) --out $(BLOCK_DIR)/signoff/bench --only lock,design,bench,mutants,coverage

# Every bench run takes the clk period of the design description as
# +period_ns and must print it back in its clock line. The bench's verdicts
# count cycles, so a run at another period would pass as well.
BENCH_RTL  = SIMULATE_RTL=$(SIMULATE_RTL) scripts/bench_run.sh
CLOCK_LINE = python3 scripts/clock_line.py

# The check must fail on a bench run at release 2.1's 0.709 ns, on a log
# without the clock line or with a cut one, on axi_aclk beyond the bench's
# spread of 4/1000 or spread in a run that has none, and on a design
# description whose axi_aclk is not twice clk.
.PHONY: clock-line-bad
clock-line-bad:
	@$(make_scratch); \
	$(call expect_fail,other-period,^clock line: FAIL .clk 0\.709 ns,$(BENCH_RTL) "$$scratch/slow" rtl 1 \
	    "+test=workload +seed=1 +period_ns=0.709" scca_tb); \
	grep -v '^test ' "$$scratch/slow/run.log" > "$$scratch/unlined.log"; \
	$(call expect_fail,no-clock-line,^clock line: FAIL .no clock line,$(CLOCK_LINE) "$$scratch/unlined.log"); \
	sed 's/ axi_aclk [0-9.]* ns$$//' "$$scratch/slow/run.log" > "$$scratch/cut.log"; \
	$(call expect_fail,cut-clock-line,^clock line: FAIL .cannot read the clock line,$(CLOCK_LINE) "$$scratch/cut.log"); \
	period=$$($(CLOCK_LINE) --period); \
	awk -v period=$$period 'BEGIN { printf "test regs seed 6 clk %.3f ns axi_aclk %.3f ns\n", period, 2 * period * (1 + 6 / 1000) }' \
	    > "$$scratch/wide.log"; \
	$(call expect_fail,wide-spread,^clock line: FAIL .axi_aclk .* with a spread of,$(CLOCK_LINE) "$$scratch/wide.log"); \
	awk -v period=$$period 'BEGIN { printf "test workload seed 1 clk %.3f ns axi_aclk %.3f ns\n", period, 2 * period * (1 + 2 / 1000) }' \
	    > "$$scratch/spread.log"; \
	$(call expect_fail,spread-in-workload,^clock line: FAIL .axi_aclk [0-9.]+ ns. design.json [0-9.]+ ns. test,$(CLOCK_LINE) "$$scratch/spread.log"); \
	sed 's/\("port": "axi_aclk", "period_ns": \)[0-9.]*/\11.418/' $(DESIGN_JSON) > "$$scratch/design.json"; \
	! cmp -s $(DESIGN_JSON) "$$scratch/design.json" || { echo "$@: no axi_aclk period to change"; exit 1; }; \
	$(call expect_fail,axi-not-twice,is not twice clk,$(CLOCK_LINE) --design "$$scratch/design.json" "$$scratch/slow/run.log")

# Seed sweep of the bench on the RTL (runs R22 and R23): every run kind at
# the design description's seed, the seeds at which release 2.0's bench was
# measured and 32 fresh seeds, each run printing its interleaving counts.
# seeds-ci runs four fixed seeds a run kind.
SEED_LIST  := tests/seeds/seed_list.txt
SEEDS_JOBS ?= 8
SEEDS      = EXTRA_FILES=tb/scca_order_counts.sv SIMULATE_RTL=$(SIMULATE_RTL) SEEDS_JOBS=$(SEEDS_JOBS) scripts/seeds.sh

.PHONY: seeds seeds-ci seeds-bad
seeds:
	$(SEEDS) $(SEED_LIST) $(BLOCK_DIR)/seeds/all design sweep fresh

seeds-ci:
	$(SEEDS) $(SEED_LIST) $(BLOCK_DIR)/seeds/ci ci

# A seed list with a line that is not SET KIND SEED, and a run that fails,
# must each fail the sweep.
seeds-bad:
	@$(make_scratch); \
	{ grep -m1 '^design  *workload' $(SEED_LIST); echo "design workload one"; } > "$$scratch/broken.txt"; \
	$(call expect_fail,broken-line,line 2 is not SET KIND SEED,$(SEEDS) "$$scratch/broken.txt" "$$scratch/broken"); \
	grep -m1 '^design  *workload' $(SEED_LIST) > "$$scratch/one.txt"; \
	mkdir -p "$$scratch/rtl" && cp rtl/*.sv "$$scratch/rtl/" && rm "$$scratch/rtl/scca_decision.sv"; \
	$(call expect_fail,failing-run,1 of 1 runs failed,SEEDS_RTL="$$scratch/rtl" $(SEEDS) "$$scratch/one.txt" "$$scratch/fails")

# Release 1.2's color fault (specification, Section 6.5) still caught, as in
# run R14: the current RTL with release 1.1's color unit, on which the
# eleven runs that send U-SIGs must fail first on the five-cycle check and the
# detector run must pass. The check itself must fail on the current color
# unit and on an RTL folder that lacks a file.
OLD_COLOR_DIR := $(BLOCK_DIR)/old_color
OLD_COLOR      = SIMULATE_RTL=$(SIMULATE_RTL) SEEDS_JOBS=$(SEEDS_JOBS) scripts/old_color.sh

.PHONY: old-color old-color-bad old-color-copy
old-color:
	@rm -rf $(OLD_COLOR_DIR)/rtl && mkdir -p $(OLD_COLOR_DIR)/rtl
	cp rtl/*.sv $(OLD_COLOR_DIR)/rtl/
	cp tests/old_color/scca_color.sv $(OLD_COLOR_DIR)/rtl/
	$(OLD_COLOR) $(OLD_COLOR_DIR)/rtl $(OLD_COLOR_DIR)/runs

old-color-bad:
	@$(make_scratch); \
	$(call expect_fail,current-color,0 of 11 U-SIG runs,$(OLD_COLOR) rtl "$$scratch/current"); \
	$(call clock_ran,current-color,"$$scratch"/current/runs/*/run.log); \
	mkdir -p "$$scratch/rtl" && cp rtl/*.sv "$$scratch/rtl/" && cp tests/old_color/scca_color.sv "$$scratch/rtl/" \
	    && rm "$$scratch/rtl/scca_sram_clock_gate.sv"; \
	$(call expect_fail,missing-file,0 of 11 U-SIG runs,$(OLD_COLOR) "$$scratch/rtl" "$$scratch/missing")

# Writes the committed copy again from release 1.1; outside CI
old-color-copy:
	git show c1bbb6e:rtl/scca_color.sv > tests/old_color/scca_color.sv

# Order of an AXI reset against the core (review case S5), checked inside
# the RTL beside the axi_reset run, then on a copy of the RTL whose AXI
# side clears the transfer one cycle into the reset, which must fail.
RESET_ORDER = EXTRA_FILES=tests/reset_order/axi_reset_order.sv $(BENCH_RTL)

.PHONY: reset-order reset-order-bad
reset-order:
	$(RESET_ORDER) $(BLOCK_DIR)/reset_order/good rtl 8 "+test=axi_reset +seed=8" scca_tb axi_reset_order

reset-order-bad:
	@rm -rf $(BLOCK_DIR)/reset_order/bad && mkdir -p $(BLOCK_DIR)/reset_order/bad/rtl
	cp rtl/*.sv $(BLOCK_DIR)/reset_order/bad/rtl/
	sed -i 's/assign axi_clear = axi_rst & reset_history\[6\];/assign axi_clear = axi_rst \& reset_history[0];/' \
	    $(BLOCK_DIR)/reset_order/bad/rtl/scca_axi_regs.sv
	grep -q 'reset_history\[0\];' $(BLOCK_DIR)/reset_order/bad/rtl/scca_axi_regs.sv
	! $(RESET_ORDER) $(BLOCK_DIR)/reset_order/bad/run $(BLOCK_DIR)/reset_order/bad/rtl 8 \
	    "+test=axi_reset +seed=8" scca_tb axi_reset_order
	grep -q 'AXI reset order: configuration toggle' $(BLOCK_DIR)/reset_order/bad/run/run.log
	$(CLOCK_LINE) $(BLOCK_DIR)/reset_order/bad/run/run.log

# Port cases, each run at 18 and at 9 lanes: AXI4-Lite writes whose address
# and data are transferred in different cycles, also with responses held off
# and across AXI resets, and an enable cleared while the closes of an ended
# window wait for the detector, then set again. The bad twin runs them on
# copies of the RTL that take a write only when both halves come together
# and drop every store of a disabled radio but the ending one, where every
# run must fail on its own check, with either side of a write first and
# either radio first. Further copies raise the write readies while a response
# waits, drop bvalid before bready, change bresp while it waits, keep a held
# address or held data through an AXI reset, and skip the clear of the valid
# bits at an enable, each caught at one lane count. A held flag kept through
# the reset is written as (flag === 1'b1), because a plain hold would stay
# unknown from time zero in a four-state run. Each run must print the lane
# count that it was given.
PORT_DIR  = $(BLOCK_DIR)/port_cases

# $(call port_case,TEST,SEED,LANES,RTL_FOLDER,FOLDER[,PLUSARGS])
port_case = BENCH_PARAMETERS=LANES=$(3) BENCH_DEFINES=SCCA_TB_LANES $(BENCH_RTL) $(5) $(4) $(2) "+test=$(1) +seed=$(2)$(if $(6), $(6))" scca_tb
# $(call lanes_ran,CASE,LANES,LOG)
lanes_ran = grep -q "^lanes $(2), " $(3) || { echo "$@: $(1) did not run at $(2) lanes"; exit 1; }

.PHONY: port-cases port-cases-bad
port-cases:
	$(call port_case,split_writes,11,18,rtl,$(PORT_DIR)/split_writes_18)
	$(call port_case,split_writes,11,9,rtl,$(PORT_DIR)/split_writes_9)
	$(call port_case,disable_hold,12,18,rtl,$(PORT_DIR)/disable_hold_18)
	$(call port_case,disable_hold,12,9,rtl,$(PORT_DIR)/disable_hold_9)
	@$(call lanes_ran,split_writes,18,$(PORT_DIR)/split_writes_18/run.log)
	@$(call lanes_ran,split_writes,9,$(PORT_DIR)/split_writes_9/run.log)
	@$(call lanes_ran,disable_hold,18,$(PORT_DIR)/disable_hold_18/run.log)
	@$(call lanes_ran,disable_hold,9,$(PORT_DIR)/disable_hold_9/run.log)

port-cases-bad:
	@$(make_scratch); \
	mkdir -p "$$scratch/axi" "$$scratch/bank" && cp rtl/*.sv "$$scratch/axi/" && cp rtl/*.sv "$$scratch/bank/"; \
	sed -i 's/assign write_accept = (address_take | address_held) & (data_take | data_held);/assign write_accept = address_take \& data_take;/' \
	    "$$scratch/axi/scca_axi_regs.sv"; \
	! cmp -s rtl/scca_axi_regs.sv "$$scratch/axi/scca_axi_regs.sv" \
	    && grep -qF 'assign write_accept = address_take & data_take;' "$$scratch/axi/scca_axi_regs.sv" \
	    || { echo "$@: the write mend was not undone"; exit 1; }; \
	sed -i 's/assign store_ended = store_end | (store_copy != copy_sel\[store_radio\]);/assign store_ended = store_end;/' \
	    "$$scratch/bank/scca_bank_ctrl.sv"; \
	! cmp -s rtl/scca_bank_ctrl.sv "$$scratch/bank/scca_bank_ctrl.sv" \
	    && grep -qF 'assign store_ended = store_end;' "$$scratch/bank/scca_bank_ctrl.sv" \
	    || { echo "$@: the store mend was not undone"; exit 1; }; \
	for fault in ready bvalid bresp address data enable; do mkdir -p "$$scratch/$$fault" && cp rtl/*.sv "$$scratch/$$fault/"; done; \
	sed -i 's/write_ready <= ~write_accept & (~s_axi_bvalid | s_axi_bready);/write_ready <= ~write_accept;/' \
	    "$$scratch/ready/scca_axi_regs.sv"; \
	grep -qF 'write_ready <= ~write_accept;' "$$scratch/ready/scca_axi_regs.sv" \
	    || { echo "$@: the ready fault was not made"; exit 1; }; \
	sed -i 's/end else if (s_axi_bready) begin/end else begin/' "$$scratch/bvalid/scca_axi_regs.sv"; \
	! grep -qF 'end else if (s_axi_bready) begin' "$$scratch/bvalid/scca_axi_regs.sv" \
	    || { echo "$@: the bvalid fault was not made"; exit 1; }; \
	sed -i 's/      if (write_accept) begin/      if (write_accept | (s_axi_bvalid \& ~s_axi_bready)) begin/' \
	    "$$scratch/bresp/scca_axi_regs.sv"; \
	grep -qF 'if (write_accept | (s_axi_bvalid & ~s_axi_bready)) begin' "$$scratch/bresp/scca_axi_regs.sv" \
	    || { echo "$@: the bresp fault was not made"; exit 1; }; \
	sed -i "s/      address_held <= 1'b0;/      address_held <= (address_held === 1'b1);/" "$$scratch/address/scca_axi_regs.sv"; \
	grep -qF 'address_held <= (address_held === 1' "$$scratch/address/scca_axi_regs.sv" \
	    || { echo "$@: the address fault was not made"; exit 1; }; \
	sed -i "s/      data_held <= 1'b0;/      data_held <= (data_held === 1'b1);/" "$$scratch/data/scca_axi_regs.sv"; \
	grep -qF 'data_held <= (data_held === 1' "$$scratch/data/scca_axi_regs.sv" \
	    || { echo "$@: the data fault was not made"; exit 1; }; \
	sed -i "s/window_fresh\[r\] <= 1'b1;/window_fresh[r] <= window_end[r];/" "$$scratch/enable/scca_bank_ctrl.sv"; \
	grep -qF 'window_fresh[r] <= window_end[r];' "$$scratch/enable/scca_bank_ctrl.sv" \
	    || { echo "$@: the enable fault was not made"; exit 1; }; \
	$(call expect_fail,split_writes_18,split write to 008. lead 1: no response,$(call port_case,split_writes,11,18,"$$scratch/axi","$$scratch/split_writes_18")); \
	$(call expect_fail,split_writes_9,split write to 008. lead 1: no response,$(call port_case,split_writes,11,9,"$$scratch/axi","$$scratch/split_writes_9")); \
	$(call expect_fail,data_first_18,split write to 008. lead -1: no response,$(call port_case,split_writes,11,18,"$$scratch/axi","$$scratch/data_first_18",+data_first)); \
	$(call expect_fail,data_first_9,split write to 008. lead -1: no response,$(call port_case,split_writes,11,9,"$$scratch/axi","$$scratch/data_first_9",+data_first)); \
	$(call expect_fail,disable_hold_radio0_18,disable_hold: ports disagree .* record [0-9a-f]{12}ffff,$(call port_case,disable_hold,12,18,"$$scratch/bank","$$scratch/disable_hold_radio0_18",+first_radio=0)); \
	$(call expect_fail,disable_hold_radio0_9,disable_hold: ports disagree .* record [0-9a-f]{12}ffff,$(call port_case,disable_hold,12,9,"$$scratch/bank","$$scratch/disable_hold_radio0_9",+first_radio=0)); \
	$(call expect_fail,disable_hold_radio1_18,disable_hold: ports disagree .* record 4[0-9a-f]{11}00ff,$(call port_case,disable_hold,12,18,"$$scratch/bank","$$scratch/disable_hold_radio1_18",+first_radio=1)); \
	$(call expect_fail,disable_hold_radio1_9,disable_hold: ports disagree .* record 4[0-9a-f]{11}00ff,$(call port_case,disable_hold,12,9,"$$scratch/bank","$$scratch/disable_hold_radio1_9",+first_radio=1)); \
	$(call expect_fail,ready_18,stalled write to [0-9a-f]{3}. lead -?[0-9]. stall [1-9]: awready 1 wready . with bvalid high,$(call port_case,split_writes,11,18,"$$scratch/ready","$$scratch/ready_18")); \
	$(call expect_fail,bvalid_9,stalled write to [0-9a-f]{3}. lead -?[0-9]. stall [1-9]: bvalid fell after 1 edges with bready low,$(call port_case,split_writes,11,9,"$$scratch/bvalid","$$scratch/bvalid_9")); \
	$(call expect_fail,bresp_18,stalled write to [0-9a-f]{3}. lead -?[0-9]. stall [1-9]: bresp changed from,$(call port_case,split_writes,11,18,"$$scratch/bresp","$$scratch/bresp_18")); \
	$(call expect_fail,address_18,after an AXI reset with the address [0-9a-f]{3} held: bvalid high with no write waiting,$(call port_case,split_writes,11,18,"$$scratch/address","$$scratch/address_18")); \
	$(call expect_fail,data_9,after an AXI reset with the data [0-9a-f]{8} held: bvalid high with no write waiting,$(call port_case,split_writes,11,9,"$$scratch/data","$$scratch/data_9")); \
	$(call expect_fail,enable_radio0_18,disable_hold: ports disagree .* record 4[0-9a-f]{11}0081,$(call port_case,disable_hold,12,18,"$$scratch/enable","$$scratch/enable_radio0_18",+first_radio=0)); \
	$(call expect_fail,enable_radio1_9,disable_hold: ports disagree .* record 4[0-9a-f]{11}0081,$(call port_case,disable_hold,12,9,"$$scratch/enable","$$scratch/enable_radio1_9",+first_radio=1)); \
	$(call lanes_ran,split_writes_18,18,"$$scratch/split_writes_18/run.log"); \
	$(call lanes_ran,split_writes_9,9,"$$scratch/split_writes_9/run.log"); \
	$(call lanes_ran,data_first_18,18,"$$scratch/data_first_18/run.log"); \
	$(call lanes_ran,data_first_9,9,"$$scratch/data_first_9/run.log"); \
	$(call lanes_ran,disable_hold_radio0_18,18,"$$scratch/disable_hold_radio0_18/run.log"); \
	$(call lanes_ran,disable_hold_radio0_9,9,"$$scratch/disable_hold_radio0_9/run.log"); \
	$(call lanes_ran,disable_hold_radio1_18,18,"$$scratch/disable_hold_radio1_18/run.log"); \
	$(call lanes_ran,disable_hold_radio1_9,9,"$$scratch/disable_hold_radio1_9/run.log"); \
	$(call lanes_ran,ready_18,18,"$$scratch/ready_18/run.log"); \
	$(call lanes_ran,bvalid_9,9,"$$scratch/bvalid_9/run.log"); \
	$(call lanes_ran,bresp_18,18,"$$scratch/bresp_18/run.log"); \
	$(call lanes_ran,address_18,18,"$$scratch/address_18/run.log"); \
	$(call lanes_ran,data_9,9,"$$scratch/data_9/run.log"); \
	$(call lanes_ran,enable_radio0_18,18,"$$scratch/enable_radio0_18/run.log"); \
	$(call lanes_ran,enable_radio1_9,9,"$$scratch/enable_radio1_9/run.log"); \
	$(call clock_ran,port-cases,"$$scratch"/*/run.log)

# SRAM access duty on the workload run (run R17), then on a copy of the RTL
# whose SRAM gates are held open, which must fail.
ACCESS_DUTY = EXTRA_FILES=tests/duty/scca_access_duty.sv $(BENCH_RTL)
DUTY_DIR    = $(BLOCK_DIR)/access_duty

.PHONY: access-duty access-duty-bad
access-duty:
	@rm -f $(DUTY_DIR)/workload/run.log
	$(ACCESS_DUTY) $(DUTY_DIR)/workload rtl 1 "+test=workload +seed=1" scca_tb scca_access_duty
	grep -q '^SRAM access duty: both copies together' $(DUTY_DIR)/workload/run.log
	grep '^SRAM access duty' $(DUTY_DIR)/workload/run.log

access-duty-bad:
	@rm -rf $(DUTY_DIR)/bad && mkdir -p $(DUTY_DIR)/bad/rtl
	cp rtl/*.sv $(DUTY_DIR)/bad/rtl/
	sed -i "s/\.en   (enable),/.en   (1'b1),/" $(DUTY_DIR)/bad/rtl/scca_sram.sv
	grep -q "en   (1'b1)" $(DUTY_DIR)/bad/rtl/scca_sram.sv
	! $(ACCESS_DUTY) $(DUTY_DIR)/bad/run $(DUTY_DIR)/bad/rtl 1 "+test=workload +seed=1" scca_tb scca_access_duty
	grep -q 'SRAM access duty: copy A bank 0 took' $(DUTY_DIR)/bad/run/run.log
	$(CLOCK_LINE) $(DUTY_DIR)/bad/run/run.log

# Timing of the SRAM read data at the bank slices (specification, Section
# 4.6), checked by a watcher bound into the bank control on three runs, then
# on copies of the RTL whose slices add or capture one cycle late, which must
# fail. The state after DATA is always ADD in the store and DATA after READ in
# the fetch, so each edit delays its register by exactly one stage.
SRAM_USE     = EXTRA_FILES=tb/scca_sram_use.sv $(BENCH_RTL)
SRAM_USE_BAD = $(BLOCK_DIR)/sram_use/bad

.PHONY: sram-use sram-use-bad
sram-use:
	$(SRAM_USE) $(BLOCK_DIR)/sram_use/workload rtl 1 "+test=workload +seed=1" scca_tb
	$(SRAM_USE) $(BLOCK_DIR)/sram_use/windows rtl 3 "+test=windows +seed=3 +sram_use_adds" scca_tb
	$(SRAM_USE) $(BLOCK_DIR)/sram_use/detector rtl 10 "+test=detector +seed=10 +sram_use_adds" scca_tb

sram-use-bad:
	@rm -rf $(SRAM_USE_BAD) && mkdir -p $(SRAM_USE_BAD)/add/rtl $(SRAM_USE_BAD)/capture/rtl
	cp rtl/*.sv $(SRAM_USE_BAD)/add/rtl/
	sed -i 's/add <= store_state == STORE_DATA;/add <= store_state == STORE_ADD;/' \
	    $(SRAM_USE_BAD)/add/rtl/scca_bank_ctrl.sv
	grep -q 'add <= store_state == STORE_ADD;' $(SRAM_USE_BAD)/add/rtl/scca_bank_ctrl.sv
	! $(SRAM_USE) $(SRAM_USE_BAD)/add/run $(SRAM_USE_BAD)/add/rtl 3 "+test=windows +seed=3 +sram_use_adds" scca_tb
	grep -q 'sram use: bank [0-9]* add took read_data 3 cycles after its read, planned 2' $(SRAM_USE_BAD)/add/run/run.log
	$(CLOCK_LINE) $(SRAM_USE_BAD)/add/run/run.log
	cp rtl/*.sv $(SRAM_USE_BAD)/capture/rtl/
	sed -i 's/capture <= fetch_state == FETCH_READ;/capture <= fetch_state == FETCH_DATA;/' \
	    $(SRAM_USE_BAD)/capture/rtl/scca_bank_ctrl.sv
	grep -q 'capture <= fetch_state == FETCH_DATA;' $(SRAM_USE_BAD)/capture/rtl/scca_bank_ctrl.sv
	! $(SRAM_USE) $(SRAM_USE_BAD)/capture/run $(SRAM_USE_BAD)/capture/rtl 10 "+test=detector +seed=10 +sram_use_adds" scca_tb
	grep -q 'sram use: bank [0-9]* capture took the detector word 2 cycles after its read, planned 1' \
	    $(SRAM_USE_BAD)/capture/run/run.log
	$(CLOCK_LINE) $(SRAM_USE_BAD)/capture/run/run.log

# Closing of the clock gates (specification, Section 11.7), checked by the
# gate watchers on two runs of the RTL. The damaged copies must fail: lane 10
# keeping its operand stage active while idle, SRAM gates left open, the lane
# gates watched twice, and a spare gate cell that belongs to no gate.
CLOCK_GATES = EXTRA_FILES=tb/scca_gate_watch.sv $(BENCH_RTL)
GATES_BAD   = $(BLOCK_DIR)/clock_gates/bad

.PHONY: clock-gates clock-gates-bad
clock-gates:
	$(CLOCK_GATES) $(BLOCK_DIR)/clock_gates/windows rtl 3 "+test=windows +seed=3 +gates" scca_tb
	$(CLOCK_GATES) $(BLOCK_DIR)/clock_gates/core_reset rtl 7 "+test=core_reset +seed=7 +gates" scca_tb

clock-gates-bad:
	@rm -rf $(GATES_BAD) && mkdir -p $(GATES_BAD)/rtl $(GATES_BAD)/sram/rtl $(GATES_BAD)/twice $(GATES_BAD)/stray/rtl
	cp rtl/*.sv $(GATES_BAD)/rtl/
	sed -i "s/opnd_act <= bc_valid | bc_close;/opnd_act <= bc_valid | ((LANE == 10) ? 1'b1 : bc_close);/" \
	    $(GATES_BAD)/rtl/scca_mac_lane.sv
	grep -q 'LANE == 10' $(GATES_BAD)/rtl/scca_mac_lane.sv
	! $(CLOCK_GATES) $(GATES_BAD)/run $(GATES_BAD)/rtl 3 "+test=windows +seed=3 +gates" scca_tb
	grep -q 'g_lane\[10\].u_lane.u_gate enable 1 after' $(GATES_BAD)/run/run.log
	$(CLOCK_LINE) $(GATES_BAD)/run/run.log
	cp rtl/*.sv $(GATES_BAD)/sram/rtl/
	sed -i 's/\.en   (enable),/.en   (~scan_en),/' $(GATES_BAD)/sram/rtl/scca_sram.sv
	grep -q '(~scan_en)' $(GATES_BAD)/sram/rtl/scca_sram.sv
	! $(CLOCK_GATES) $(GATES_BAD)/sram/run $(GATES_BAD)/sram/rtl 3 "+test=windows +seed=3 +gates" scca_tb
	grep -q 'g_copy\[0\].g_bank\[0\].u_sram.u_gate enable 1 in core reset' $(GATES_BAD)/sram/run/run.log
	$(CLOCK_LINE) $(GATES_BAD)/sram/run/run.log
	sed -n '/^bind ICGx2_ASAP7_75t_L /s/ u_watch / u_watch_again /p' tb/scca_gate_watch.sv \
	    | cat tb/scca_gate_watch.sv - > $(GATES_BAD)/twice/scca_gate_watch.sv
	grep -q 'u_watch_again' $(GATES_BAD)/twice/scca_gate_watch.sv
	! EXTRA_FILES=$(GATES_BAD)/twice/scca_gate_watch.sv $(BENCH_RTL) $(GATES_BAD)/twice/run rtl 3 \
	    "+test=windows +seed=3 +gates" scca_tb
	grep -q 'clock gate g_lane\[0\].u_lane.u_gate has 2 watchers' $(GATES_BAD)/twice/run/run.log
	$(CLOCK_LINE) $(GATES_BAD)/twice/run/run.log
	cp rtl/*.sv $(GATES_BAD)/stray/rtl/
	sed -i "/^endmodule/i \  ICGx1_ASAP7_75t_R u_spare_icg (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK());" \
	    $(GATES_BAD)/stray/rtl/scca_top.sv
	grep -q 'u_spare_icg' $(GATES_BAD)/stray/rtl/scca_top.sv
	! $(CLOCK_GATES) $(GATES_BAD)/stray/run $(GATES_BAD)/stray/rtl 3 "+test=windows +seed=3 +gates" scca_tb
	grep -q 'clock gate cell u_spare_icg (ICGx1_ASAP7_75t_R) belongs to no known gate' $(GATES_BAD)/stray/run/run.log
	$(CLOCK_LINE) $(GATES_BAD)/stray/run/run.log

# Floorplan check on damaged copies of the placed DEF and SDC. Each copy must
# fail on the item that its damage breaks, and a file that cannot be read
# must fail as well.
# $(call expect_miss,CASE,ITEM,ARGUMENTS)
define expect_miss
if $(FLOORPLAN_CHECK) $(3) > "$$scratch/$(1).txt" 2>&1; then \
    cat "$$scratch/$(1).txt"; echo "check-bad: $(1) passed"; exit 1; fi; \
grep -m1 '^MISS  $(2)' "$$scratch/$(1).txt" | cut -c1-120 | sed 's/^/check-bad: $(1): /' | grep . \
    || { cat "$$scratch/$(1).txt"; echo "check-bad: $(1) failed, but not on $(2)"; exit 1; }
endef

check-bad: $(PLACED_DEF)
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	awk '!done && $$3 == "$(notdir $(SRAM_LEF:.lef=))" && $$5 == "FIXED" \
	     { done = sub(/\) FN ;$$/, ") N ;") || sub(/\) N ;$$/, ") FN ;") } { print }' \
	    $(PLACED_DEF) > "$$scratch/flipped.def"; \
	$(call expect_miss,flipped-macro,macro orientation,--only srams "$$scratch/flipped.def"); \
	awk '$$1 == "DIEAREA" { east = $$7 - 42 } $$1 == "-" && $$2 == "clk" { pin = 1 } \
	     pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = east; pin = 0 } { print }' \
	    $(PLACED_DEF) > "$$scratch/moved.def"; \
	$(call expect_miss,clk-on-east-edge,pin sides,--only pins "$$scratch/moved.def"); \
	awk '!done && $$3 == "$(notdir $(SRAM_LEF:.lef=))" && $$5 == "FIXED" && index($$2, "bank\\[5\\]") \
	     { $$7 += 1000; done = 1 } { print }' \
	    $(PLACED_DEF) > "$$scratch/overlap.def"; \
	$(call expect_miss,overlapping-macro,macro legality,--only macros "$$scratch/overlap.def"); \
	awk '$$1 == "DIEAREA" { $$7 += 270; $$8 += 270 } { print }' $(PLACED_DEF) > "$$scratch/grown.def"; \
	$(call expect_miss,grown-outline,frozen outline,--only outline "$$scratch/grown.def"); \
	sed 's/( \* VDD )/( * VDD_CORE )/' $(PLACED_DEF) > "$$scratch/unsupplied.def"; \
	$(call expect_miss,unconnected-supply,supply pins,--only supply "$$scratch/unsupplied.def"); \
	sed 's/{tone_valid /{tone_vaild /' $(SDC_FUNC) > "$$scratch/typo.sdc"; \
	$(call expect_miss,port-typo-in-sdc,constraints,--only constraints --sdc "$$scratch/typo.sdc" $(PLACED_DEF)); \
	head -n 200000 $(PLACED_DEF) > "$$scratch/truncated.def"; \
	$(call expect_miss,truncated-def,cannot check,"$$scratch/truncated.def"); \
	$(call expect_miss,missing-def,cannot check,"$$scratch/missing.def")

# A netlist that has lost two SRAMs fills 3.4 points less of the frozen
# core, so the floorplan must stop on it.
.PHONY: floorplan-bad
floorplan-bad: $(NETLIST)
	@$(make_scratch); \
	awk '/^ *fakeram_256x128 / && dropped < 2 { skip = 1; dropped++ } !skip { print } skip && /\);$$/ { skip = 0 }' \
	    $(NETLIST) > "$$scratch/short.v"; \
	$(call expect_fail,two-srams-lost,outside 63,$(LAYOUT_ENV) BLOCK_DIR=$$scratch SYNTH_NETLIST=$$scratch/short.v \
	    $(call layout,flow/floorplan.tcl,$$scratch/floorplan.log))

# The netlist of the last stage is written beside the job, so that the
# equivalence check writes nothing outside its folder.
$(EQUIV_NETLIST): $(LAST_DB) $(EXPORT_SCRIPT)
	@mkdir -p $(EQUIV_DIR)
	$(LAYOUT_ENV) STAGE_DB=$(LAST_DB) VERILOG_OUT=$@ \
	    $(call layout,$(EXPORT_SCRIPT),$(EQUIV_DIR)/export.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/export.log; exit 1; }

equiv: $(EQUIV_NETLIST) $(NETLIST)
	TOP=$(TOP) RTL_FILES='$(RTL_FILES)' INC_DIRS='$(INC_DIRS)' LIBERTY_FILES='$(LIBS_SLOW)' \
	    THREADS=$(THREADS) HINTS=$(SYNTH_DIR)/stages \
	    $(EQUIVALENCE) $(EQUIV_NETLIST) $(EQUIV_DIR)/run

# The same job on a copy of the netlist whose flag_valid driver is inverted
# must end in a difference (exit 1). A difference deep in the logic can run
# out of time with no answer (exit 2), so the damage sits at a port.
EQUIV_BAD := $(EQUIV_DIR)/bad/$(notdir $(EQUIV_NETLIST))

.PHONY: equiv-bad
equiv-bad: $(EQUIV_NETLIST) $(NETLIST)
	@mkdir -p $(dir $(EQUIV_BAD))
	awk 'BEGIN { RS = ";"; ORS = ";" } \
	     !done && /\.Y\(flag_valid\)/ { done = sub(/INVx[0-9]+_/, "BUFx2_") || sub(/BUFx[0-9]+f?_/, "INVx2_") } \
	     { print }' $(EQUIV_NETLIST) | head -c -1 > $(EQUIV_BAD)
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_BAD) || { echo "equiv-bad: no inverter or buffer drives flag_valid"; exit 1; }
	@status=0; \
	TOP=$(TOP) RTL_FILES='$(RTL_FILES)' INC_DIRS='$(INC_DIRS)' LIBERTY_FILES='$(LIBS_SLOW)' \
	    THREADS=$(THREADS) HINTS=$(SYNTH_DIR)/stages BUDGET_S=300 \
	    $(EQUIVALENCE) $(EQUIV_BAD) $(EQUIV_DIR)/bad/run > $(EQUIV_DIR)/bad/job.log 2>&1 || status=$$?; \
	tail -n 3 $(EQUIV_DIR)/bad/job.log | cut -c1-160; \
	if [[ $$status -ne 1 ]]; then echo "equiv-bad: the damaged netlist ended with $$status, not 1"; exit 1; fi; \
	echo "equiv-bad: the damaged netlist was found different"

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Checks of the RTL and of the routed design that sign-off does not make. A
# check that cannot run (a missing or cut input, a crash, a time-out) fails.
# Each -bad target runs its check on damaged inputs and fails unless the
# check fails on every one of them, on the item named.
CHECK_DIR     := $(BLOCK_DIR)/checks
FINAL_NETLIST := $(FINAL_DB:.odb=.v)
SIMULATE      := tools/simulate.sh
CHECK_TIMEOUT := timeout 3600

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad xcheck xcheck-bad \
        slvt slvt-bad utilization utilization-bad clock-tree clock-tree-bad spares spares-bad
own-checks: xcheck old-color scan-shift sram-clocks clock-gates-netlist slvt utilization clock-tree spares pins
own-checks-bad: xcheck-bad scan-shift-bad sram-clocks-bad clock-gates-netlist-bad slvt-bad utilization-bad clock-tree-bad spares-bad pins-bad

# $(call expect_fail,CASE,PATTERN,COMMAND)
define expect_fail
if $(3) > "$$scratch/$(1).txt" 2>&1; then \
    cat "$$scratch/$(1).txt"; echo "$@: $(1) passed"; exit 1; fi; \
grep -m1 -E '$(2)' "$$scratch/$(1).txt" | cut -c1-140 | sed 's/^/$@: $(1): /' | grep . \
    || { tail -n 20 "$$scratch/$(1).txt"; echo "$@: $(1) failed, but not on $(2)"; exit 1; }
endef

# A damaged case that fails must still have run the bench at the clocks of
# the design description, or it proves nothing.
# $(call clock_ran,CASE,LOGS)
clock_ran = $(CLOCK_LINE) $(2) | sed 's/^/$@: $(1): /'

# Scratch folder of a -bad target, removed when it ends
make_scratch = mkdir -p $(CHECK_DIR) && scratch=$$(mktemp -d -p $(CHECK_DIR) bad.XXXXXX) && trap 'rm -rf "$$scratch"' EXIT

# Scan shift of the final netlist
scan-shift: $(FINAL_NETLIST)
	SIMULATE=$(SIMULATE) scripts/scan_shift.sh $(FINAL_NETLIST) $(CHECK_DIR)/scan

scan-shift-bad: $(FINAL_NETLIST)
	@$(make_scratch); \
	awk '!done && /^ *\.SI\(/ && !/spare_g[0-9]+_tie_lo/ { done = sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' \
	    $(FINAL_NETLIST) > "$$scratch/open.v"; \
	$(call expect_fail,open-chain,^scan-shift: FAIL .* 15 good chains,SIMULATE=$(SIMULATE) scripts/scan_shift.sh "$$scratch/open.v" "$$scratch/open"); \
	head -n 200000 $(FINAL_NETLIST) > "$$scratch/truncated.v"; \
	$(call expect_fail,truncated-netlist,cannot check,scripts/scan_shift.sh "$$scratch/truncated.v" "$$scratch/truncated"); \
	$(call expect_fail,missing-netlist,cannot check,scripts/scan_shift.sh "$$scratch/missing.v" "$$scratch/missing"); \
	$(call expect_fail,time-out,ran past,SCAN_TIMEOUT_S=1 SIMULATE=$(SIMULATE) scripts/scan_shift.sh $(FINAL_NETLIST) "$$scratch/slow")

# SRAM clock pulses against the access cycles (specification, Section 4.6),
# on the gate-level workload run of the synthesized and the final netlist.
# The workload stores each word once, so the final netlist also runs the
# windows run, with read-modify-writes, and the core reset run.
SRAM_CLOCKS     = SIMULATE=$(SIMULATE) scripts/sram_clocks.sh
SRAM_CLOCK_RUNS = synth_workload final_workload final_windows final_core_reset
sram_clock_run  = $(if $(findstring synth,$(1)),$(NETLIST),$(FINAL_NETLIST))
sram_clock_args = $(if $(findstring windows,$(1)),+test=windows +seed=3,$(if $(findstring core_reset,$(1)),+test=core_reset +seed=7,+test=workload +seed=1))

.PHONY: sram-clocks sram-clocks-bad $(addprefix sram-clocks-,$(SRAM_CLOCK_RUNS))
sram-clocks: $(addprefix sram-clocks-,$(SRAM_CLOCK_RUNS))

$(addprefix sram-clocks-,$(SRAM_CLOCK_RUNS)): sram-clocks-%: $(NETLIST) $(FINAL_NETLIST)
	$(SRAM_CLOCKS) $(call sram_clock_run,$*) $(CHECK_DIR)/sram_clocks/$* "$(call sram_clock_args,$*)"

# $(call sram_gate_tied,VALUE,NETLIST) ties the enable of the first SRAM
# clock gate to VALUE.
sram_gate_tied = awk '/^ *ICG[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ .*u_sram\.u_gate\.u_icg / { inside = 1 } \
                     inside && !done && /\.ENA\(/ { done = sub(/\.ENA\([^)]*\)/, ".ENA(1\047b$(1))") } \
                     /;/ { inside = 0 } { print } END { exit !done }' $(2)

# The gate held open must fail on its SRAM clocked outside an access, and
# the gate held shut on an access without a clock.
sram-clocks-bad: $(NETLIST)
	@$(make_scratch); \
	$(call sram_gate_tied,1,$(NETLIST)) > "$$scratch/open.v" || { echo "$@: no SRAM clock gate to hold open"; exit 1; }; \
	$(call expect_fail,gate-open,SRAM [^ ]+ clocked outside its access,$(SRAM_CLOCKS) "$$scratch/open.v" "$$scratch/open"); \
	$(call clock_ran,gate-open,"$$scratch/open/sram_clocks.log"); \
	$(call sram_gate_tied,0,$(NETLIST)) > "$$scratch/shut.v" || { echo "$@: no SRAM clock gate to hold shut"; exit 1; }; \
	$(call expect_fail,gate-shut,SRAM [^ ]+ not clocked in an access,$(SRAM_CLOCKS) "$$scratch/shut.v" "$$scratch/shut"); \
	$(call clock_ran,gate-shut,"$$scratch/shut/sram_clocks.log"); \
	head -n 100000 $(NETLIST) > "$$scratch/truncated.v"; \
	$(call expect_fail,truncated-netlist,cannot check,$(SRAM_CLOCKS) "$$scratch/truncated.v" "$$scratch/truncated"); \
	$(call expect_fail,missing-netlist,cannot check,$(SRAM_CLOCKS) "$$scratch/missing.v" "$$scratch/missing"); \
	$(call expect_fail,time-out,ran past,SRAM_CLOCKS_TIMEOUT_S=1 $(SRAM_CLOCKS) $(NETLIST) "$$scratch/slow")

# Clock gate closing on the gate-level windows run of the synthesized and the
# final netlist, where the layout has resized the gates, and on the core
# reset run of the final netlist. Each run lists every gate's cell. The
# synthesized netlist runs about twenty times slower, so its core reset run
# is left out.
CLOCK_GATE_NETLIST = SIMULATE=$(SIMULATE) scripts/clock_gates.sh
CLOCK_GATE_RUNS    = synth_windows final_windows final_core_reset
clock_gate_run     = $(if $(findstring synth,$(1)),$(NETLIST),$(FINAL_NETLIST))
clock_gate_args    = $(if $(findstring core_reset,$(1)),+test=core_reset +seed=7,+test=windows +seed=3)

.PHONY: clock-gates-netlist clock-gates-netlist-bad $(addprefix clock-gates-,$(CLOCK_GATE_RUNS))
clock-gates-netlist: $(addprefix clock-gates-,$(CLOCK_GATE_RUNS))

$(addprefix clock-gates-,$(CLOCK_GATE_RUNS)): clock-gates-%: $(NETLIST) $(FINAL_NETLIST)
	$(CLOCK_GATE_NETLIST) $(call clock_gate_run,$*) $(CHECK_DIR)/clock_gates/$* "$(call clock_gate_args,$*)"

# Both twins damage the gate of lane 10, which the layout resized. Held open,
# it must fail the lane gate check. Moved to a copy of its cell model under a
# name that no watcher binds to, it must fail the watcher count.
LANE_TWIN_GATE = \\g_lane[10].u_lane.u_gate.u_icg

clock-gates-netlist-bad: $(FINAL_NETLIST)
	@$(make_scratch); \
	awk -v name='$(LANE_TWIN_GATE)' '$$2 == name { inside = 1 } \
	     inside && !done && /\.ENA\(/ { done = sub(/\.ENA\([^)]*\)/, ".ENA(1\047b1)") } \
	     /;/ { inside = 0 } { print } END { exit !done }' $(FINAL_NETLIST) > "$$scratch/open.v" \
	    || { echo "$@: no gate of lane 10 to hold open"; exit 1; }; \
	$(call expect_fail,gate-open,g_lane\[10\]\.u_lane\.u_gate enable 1 after,$(CLOCK_GATE_NETLIST) "$$scratch/open.v" "$$scratch/open"); \
	$(call clock_ran,gate-open,"$$scratch/open/clock_gates.log"); \
	cell=$$(awk -v name='$(LANE_TWIN_GATE)' '$$2 == name { print $$1 }' $(FINAL_NETLIST)); \
	[[ $$cell == ICG* ]] || { echo "$@: no gate of lane 10 to unwatch"; exit 1; }; \
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell "$$scratch/cells.v" > /dev/null; \
	{ awk -v name='$(LANE_TWIN_GATE)' '$$2 == name { sub(/[A-Za-z0-9_]+/, "unwatched_icg") } { print }' $(FINAL_NETLIST); \
	  awk -v cell="$$cell" '$$1 == "module" && $$2 == cell { copy = 1; sub(cell, "unwatched_icg") } copy { print } \
	                        /^endmodule/ { copy = 0 }' "$$scratch/cells.v"; } > "$$scratch/unwatched.v"; \
	grep -q '^module unwatched_icg ' "$$scratch/unwatched.v" && grep -q '^ *unwatched_icg ' "$$scratch/unwatched.v" \
	    || { echo "$@: no copy of $$cell for lane 10"; exit 1; }; \
	$(call expect_fail,gate-unwatched,clock gate g_lane\[10\]\.u_lane\.u_gate has 0 watchers,$(CLOCK_GATE_NETLIST) "$$scratch/unwatched.v" "$$scratch/unwatched"); \
	$(call clock_ran,gate-unwatched,"$$scratch/unwatched/clock_gates.log"); \
	$(call expect_fail,missing-netlist,cannot check,$(CLOCK_GATE_NETLIST) "$$scratch/missing.v" "$$scratch/missing"); \
	$(call expect_fail,time-out,ran past,CLOCK_GATES_TIMEOUT_S=1 $(CLOCK_GATE_NETLIST) $(FINAL_NETLIST) "$$scratch/slow")

# Unknown control outputs after reset, on the RTL
xcheck:
	SIMULATE=$(SIMULATE) scripts/xcheck.sh $(CHECK_DIR)/xcheck

xcheck-bad:
	@$(make_scratch); \
	cp -r rtl "$$scratch/rtl"; \
	sed -i "/^ *flag_obss <= '0;$$/d" "$$scratch/rtl/scca_decision.sv"; \
	! cmp -s rtl/scca_decision.sv "$$scratch/rtl/scca_decision.sv" || { echo "$@: no reset of flag_obss to remove"; exit 1; }; \
	$(call expect_fail,flag_obss-without-reset,flag_obss is unknown,SIMULATE=$(SIMULATE) scripts/xcheck.sh --rtl "$$scratch/rtl" "$$scratch/unreset"); \
	$(call clock_ran,flag_obss-without-reset,"$$scratch"/unreset/run_*.log); \
	mkdir "$$scratch/empty"; \
	$(call expect_fail,missing-rtl,cannot read the file list,SIMULATE=$(SIMULATE) scripts/xcheck.sh --rtl "$$scratch/empty" "$$scratch/missing"); \
	$(call expect_fail,time-out,ran past,XCHECK_TIMEOUT_S=0.2 SIMULATE=$(SIMULATE) scripts/xcheck.sh "$$scratch/slow")

# SLVT share of the final cells
slvt: $(FINAL_DEF)
	$(CHECK_TIMEOUT) python3 scripts/check_slvt.py $(FINAL_DEF)

slvt-bad: $(FINAL_DEF)
	@$(make_scratch); \
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_DEF) > "$$scratch/slvt.def"; \
	$(call expect_fail,rvt-as-slvt,^check_slvt: FAIL .SLVT,python3 scripts/check_slvt.py "$$scratch/slvt.def"); \
	head -n 200000 $(FINAL_DEF) > "$$scratch/truncated.def"; \
	$(call expect_fail,truncated-def,cannot read,python3 scripts/check_slvt.py "$$scratch/truncated.def"); \
	$(call expect_fail,missing-def,cannot read,python3 scripts/check_slvt.py "$$scratch/missing.def")

# Utilization at placement, with the buffer allowance, and at the end
UTILIZATION = $(CHECK_TIMEOUT) python3 scripts/check_utilization.py --settings flow/tables.tcl \
                  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

utilization: $(PLACED_DEF) $(FINAL_DEF)
	$(UTILIZATION) --placed $(PLACED_DEF) --final $(FINAL_DEF)

# The damaged placed design has lost two SRAMs, 3.4 points of utilization.
# The swollen final design has 25,000 more BUFx4 buffers (2,552 um2), 3.1
# points of the frozen core and so more than the width of the band.
utilization-bad: $(PLACED_DEF) $(FINAL_DEF)
	@$(make_scratch); \
	awk '$$1 == "COMPONENTS" { $$2 -= 2 } \
	     $$1 == "-" && $$3 == "$(notdir $(SRAM_LEF:.lef=))" && dropped < 2 { dropped++; next } { print }' \
	    $(PLACED_DEF) > "$$scratch/thin.def"; \
	$(call expect_fail,srams-lost,^utilization: FAIL .placed with the allowance under the band; [0-9.]+% placed,$(UTILIZATION) --placed "$$scratch/thin.def" --final $(FINAL_DEF)); \
	awk '$$1 == "COMPONENTS" && NF == 3 { $$2 += 25000; print; \
	         for (i = 0; i < 25000; i++) printf "    - swell_%d BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n", i; next } { print }' \
	    $(FINAL_DEF) > "$$scratch/swollen.def"; \
	$(call expect_fail,final-over,^utilization: FAIL .final over the band,$(UTILIZATION) --placed $(PLACED_DEF) --final "$$scratch/swollen.def"); \
	head -n 200000 $(FINAL_DEF) > "$$scratch/truncated.def"; \
	$(call expect_fail,truncated-def,cannot check,$(UTILIZATION) --placed $(PLACED_DEF) --final "$$scratch/truncated.def"); \
	$(call expect_fail,missing-def,cannot check,$(UTILIZATION) --placed "$$scratch/missing.def" --final $(FINAL_DEF))

# Clock insertion, skew and clock-path slew of the final design on extracted
# wires. The constraints of both modes are read from constraints/.
# $(call clock_check,DATABASE,SDC,LOG[,SHIFT SDC])
clock_check = $(LAYOUT_ENV) SDC_FILE=$(2) SDC_SHIFT_FILE=$(or $(4),$(SDC_SHIFT)) CLOCK_DB=$(1) \
                  $(CHECK_TIMEOUT) $(call layout,scripts/check_clock.tcl,$(3))

clock-tree: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; $(call clock_check,$(FINAL_DB),$(SDC_FUNC),$(CHECK_DIR)/clock/clock.log) > /dev/null 2>&1 || status=$$?; \
	grep -E '^(Sinks|Insertion|Skew|Balance|SRAM lead|Clock-path|MISS|NOTE|clock-tree:)' $(CHECK_DIR)/clock/clock.log | cut -c1-400 || true; \
	if [[ $$status -ne 0 ]] || ! grep -q '^clock-tree: PASS' $(CHECK_DIR)/clock/clock.log; then \
	    tail -n 5 $(CHECK_DIR)/clock/clock.log; echo "clock-tree: failed with exit $$status"; exit 1; fi

# The damaged design feeds one SRAM clock pin through a buffer chain. The
# damaged functional constraints lower the clock-path slew limit to 60 ps,
# and the damaged shift constraints have lost theirs.
clock-tree-bad: $(FINAL_DB)
	@$(make_scratch); \
	$(LAYOUT_ENV) CLOCK_DB=$(FINAL_DB) DAMAGED_DB="$$scratch/late_sram.odb" \
	    $(call layout,scripts/clock_damage.tcl,$$scratch/damage.log) > /dev/null 2>&1 \
	    || { tail -n 20 "$$scratch/damage.log"; echo "$@: the damaged design was not written"; exit 1; }; \
	$(call expect_fail,late-sram-clock,^MISS  (insertion|skew),$(call clock_check,"$$scratch/late_sram.odb",$(SDC_FUNC),$$scratch/late.log)); \
	sed 's/^\(set_max_transition -clock_path\) [0-9.]*/\1 60/' $(SDC_FUNC) > "$$scratch/slew.sdc"; \
	! cmp -s $(SDC_FUNC) "$$scratch/slew.sdc" || { echo "$@: no clock-path slew limit to lower"; exit 1; }; \
	$(call expect_fail,clock-slew-60ps,^MISS  slew,$(call clock_check,$(FINAL_DB),"$$scratch/slew.sdc",$$scratch/slew.log)); \
	sed '/^set_max_transition -clock_path/d' $(SDC_SHIFT) > "$$scratch/shift.sdc"; \
	! cmp -s $(SDC_SHIFT) "$$scratch/shift.sdc" || { echo "$@: no clock-path slew limit to remove"; exit 1; }; \
	$(call expect_fail,shift-without-limit,sets no clock-path slew limit,$(call clock_check,$(FINAL_DB),$(SDC_FUNC),$$scratch/shift.log,"$$scratch/shift.sdc")); \
	$(call expect_fail,missing-database,cannot check,$(call clock_check,"$$scratch/missing.odb",$(SDC_FUNC),$$scratch/missing.log))

# Spare cells of the final design: counts, reach over the standard-cell
# area, tied inputs and open outputs (specification, Section 9.8)
SPARE_CHECK  = $(CHECK_TIMEOUT) python3 scripts/check_spares.py
SPARE_LEFS   = --lef $(CELL_LEFS) $(SRAM_LEF)

spares: $(FINAL_DEF)
	$(SPARE_CHECK) $(FINAL_DEF) $(SPARE_LEFS)

# Picture of the spares over the rows and SRAMs of the final DEF
.PHONY: spare-map
spare-map: $(FINAL_DEF)
	@mkdir -p $(BLOCK_DIR)/reports
	python3 scripts/spare_map.py $(FINAL_DEF) $(BLOCK_DIR)/reports/spares.png --lef $(CELL_LEFS) $(SRAM_LEF)

# The first damaged copy has lost the spare group nearest the middle of the
# die, with its pins on the nets. The second has one NAND2 input taken off
# its tie net onto a net of its own.
spares-bad: $(FINAL_DEF)
	@$(make_scratch); \
	awk 'NR == FNR { if ($$1 == "DIEAREA") { middle_x = $$7 / 2; middle_y = $$8 / 2 } \
	         if ($$1 == "COMPONENTS") inside = 1; if ($$1 == "END" && $$2 == "COMPONENTS") inside = 0; \
	         if (inside && $$1 == "-" && $$2 ~ /^spare_g[0-9]+_/) { split($$2, part, "_"); \
	             for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { \
	                 sum_x[part[2]] += $$(i + 2); sum_y[part[2]] += $$(i + 3); count[part[2]]++ } } \
	         next } \
	     !chosen { for (g in count) { d = (sum_x[g] / count[g] - middle_x) ^ 2 + (sum_y[g] / count[g] - middle_y) ^ 2; \
	                   if (group == "" || d < best) { best = d; group = g } } chosen = 1 } \
	     $$1 == "COMPONENTS" { $$2 -= count[group]; listing = 1 } $$1 == "END" && $$2 == "COMPONENTS" { listing = 0 } \
	     listing && $$1 == "-" && index($$2, "spare_" group "_") == 1 { removed++; next } \
	     { gsub("\\( spare_" group "_[^ ]+ [^ ]+ \\)", "") } { print } \
	     END { if (!removed || removed != count[group]) exit 1 }' $(FINAL_DEF) $(FINAL_DEF) > "$$scratch/holed.def" \
	    || { echo "$@: no spare group to remove"; exit 1; }; \
	$(call expect_fail,group-removed,^MISS  groups,$(SPARE_CHECK) "$$scratch/holed.def" $(SPARE_LEFS)); \
	awk '$$1 == "NETS" { $$2 += 1 } $$1 == "-" { net = $$2 } \
	     !moved && net ~ /^spare_g[0-9]+_tie_lo$$/ && match($$0, /\( spare_g[0-9]+_nand2_0 A \)/) { \
	         pin = substr($$0, RSTART, RLENGTH); sub(/\( spare_g[0-9]+_nand2_0 A \)/, ""); moved = 1 } \
	     $$1 == "END" && $$2 == "NETS" { print "    - spare_untied " pin " + USE SIGNAL ;" } { print } \
	     END { exit !moved }' $(FINAL_DEF) > "$$scratch/untied.def" || { echo "$@: no NAND2 spare input to untie"; exit 1; }; \
	$(call expect_fail,input-untied,^MISS  inputs,$(SPARE_CHECK) "$$scratch/untied.def" $(SPARE_LEFS)); \
	awk '!done && $$1 == "-" && $$2 ~ /^spare_g/ { done = sub(/PLACED \( -?[0-9]+ /, "PLACED ( ") || sub(/FIXED \( -?[0-9]+ /, "FIXED ( ") } \
	     { print } END { exit !done }' $(FINAL_DEF) > "$$scratch/garbled.def" || { echo "$@: no spare place to garble"; exit 1; }; \
	$(call expect_fail,garbled-def,^MISS  cannot check,$(SPARE_CHECK) "$$scratch/garbled.def" $(SPARE_LEFS)); \
	head -n 200000 $(FINAL_DEF) > "$$scratch/truncated.def"; \
	$(call expect_fail,truncated-def,^MISS  cannot check,$(SPARE_CHECK) "$$scratch/truncated.def" $(SPARE_LEFS)); \
	$(call expect_fail,missing-def,^MISS  cannot check,$(SPARE_CHECK) "$$scratch/missing.def" $(SPARE_LEFS))

# Signal pins of the final DEF against the pin table of release 1.2
# (flow/pin_places.tcl, generated by scripts/pin_table.py), then on a DEF with
# one pin moved by one track, a DEF cut short and a missing table.
PIN_CHECK = $(CHECK_TIMEOUT) python3 scripts/check_pins.py

.PHONY: pins pins-bad
pins: $(FINAL_DEF)
	$(PIN_CHECK) $(FINAL_DEF) flow/pin_places.tcl

pins-bad: $(FINAL_DEF)
	@$(make_scratch); \
	awk '/^    - flag_data\[0\] / { pin = 1 } pin && /(PLACED|FIXED) \(/ && !done { $$5 = $$5 + 576; done = 1; pin = 0 } { print } END { exit !done }' \
	    $(FINAL_DEF) > "$$scratch/moved.def" || { echo "$@: no pin flag_data[0] to move"; exit 1; }; \
	$(call expect_fail,pin-moved,^MISS  1 pins moved,$(PIN_CHECK) "$$scratch/moved.def" flow/pin_places.tcl); \
	head -n 200000 $(FINAL_DEF) > "$$scratch/truncated.def"; \
	$(call expect_fail,truncated-def,^MISS  cannot check,$(PIN_CHECK) "$$scratch/truncated.def" flow/pin_places.tcl); \
	$(call expect_fail,missing-table,^MISS  cannot check,$(PIN_CHECK) $(FINAL_DEF) "$$scratch/missing.tcl")

# Each plain SDC, read with the hand-off netlist and parasitics, must give
# every port the slack of the flat timing under the mode's own SDC within
# 2 ps, and no warning while it is read.
HANDOFF_CHECK_DIR  := $(CHECK_DIR)/handoff
HANDOFF_CHECK       = $(LAYOUT_ENV) TOP=$(TOP) $(CHECK_TIMEOUT) python3 scripts/check_handoff.py
HANDOFF_SDC_MARGIN := 2
# A model must not read better than the flat timing by more than 2 ps, since
# the top would then hide a miss, nor worse by more than 5 ps, since the top
# would then pay for time that the block has. With every gate input timed by
# its own arc, the models of release 3.1 came within 1.4 ps of the flat timing
# at every port (run R31).
HANDOFF_MODEL_MARGIN    := 2
HANDOFF_MODEL_PESSIMISM := 5

# $(call handoff_check,KIND,MODE,CORNER,VIEW,MARGIN,FOLDER)
handoff_check = $(HANDOFF_CHECK) $(1) --mode $(2) --corner $(3) --sdc constraints/$(DESIGN)_$(2).sdc \
                    --view $(4) --netlist $(HANDOFF_VIEW).v --spef $(HANDOFF_VIEW)_$(3).spef \
                    --top $(TOP) --tolerance $(5) --out $(6) \
                    $(if $(filter model,$(1)),--pessimism $(HANDOFF_MODEL_PESSIMISM))

.PHONY: handoff-sdc handoff-sdc-bad handoff-model handoff-model-bad
handoff-sdc: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR); status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_check,sdc,$(mode),$(corner),$(HANDOFF_VIEW)_$(mode)_$(corner).sdc,$(HANDOFF_SDC_MARGIN),$(HANDOFF_CHECK_DIR)/sdc_$(mode)_$(corner)) \
	    | tee $(HANDOFF_CHECK_DIR)/sdc_$(mode)_$(corner).txt | grep -E '^(MISS|handoff-sdc:)' || status=1;)) \
	exit $$status

handoff-model: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR); status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_check,model,$(mode),$(corner),$(HANDOFF_VIEW)_$(mode)_$(corner).lib,$(HANDOFF_MODEL_MARGIN),$(HANDOFF_CHECK_DIR)/model_$(mode)_$(corner)) \
	    | tee $(HANDOFF_CHECK_DIR)/model_$(mode)_$(corner).txt | grep -E '^(MISS|handoff-model:)' || status=1;)) \
	exit $$status

# The damaged SDC gives flag_ready 10 ps more input delay, and the other names
# a port that does not exist. One damaged model has every setup table of
# tone_valid lowered by 20 ps, which reads better than the flat timing; the
# other has every hold table of s_axi_wdata[30] raised by 10 ps, which reads
# worse by more than the bound.
SHIFT_MODEL = awk -f scripts/shift_model_tables.awk

handoff-sdc-bad: handoff
	@$(make_scratch); \
	awk '!done && /^set_input_delay .* -max .*\{flag_ready\}/ { $$2 += 10; done = 1 } { print }' \
	    $(HANDOFF_VIEW)_func_SS.sdc > "$$scratch/late.sdc"; \
	! cmp -s $(HANDOFF_VIEW)_func_SS.sdc "$$scratch/late.sdc" || { echo "$@: no input delay of flag_ready to change"; exit 1; }; \
	$(call expect_fail,late-flag_ready,^MISS  slack: flag_ready setup,$(call handoff_check,sdc,func,SS,"$$scratch/late.sdc",$(HANDOFF_SDC_MARGIN),"$$scratch/late")); \
	sed 's/{tone_valid}/{tone_vaild}/' $(HANDOFF_VIEW)_func_SS.sdc > "$$scratch/typo.sdc"; \
	$(call expect_fail,port-typo,^MISS  constraints: reading,$(call handoff_check,sdc,func,SS,"$$scratch/typo.sdc",$(HANDOFF_SDC_MARGIN),"$$scratch/typo")); \
	$(call expect_fail,missing-sdc,cannot check,$(call handoff_check,sdc,func,SS,"$$scratch/missing.sdc",$(HANDOFF_SDC_MARGIN),"$$scratch/missing"))

handoff-model-bad: handoff
	@$(make_scratch); \
	$(SHIFT_MODEL) -v pin=tone_valid -v kind=setup_rising -v delta=-20 $(HANDOFF_VIEW)_func_SS.lib > "$$scratch/fast.lib" \
	    || { echo "$@: no setup table of tone_valid to change"; exit 1; }; \
	$(call expect_fail,fast-tone_valid,^MISS  model: tone/usig inputs setup: tone_valid,$(call handoff_check,model,func,SS,"$$scratch/fast.lib",$(HANDOFF_MODEL_MARGIN),"$$scratch/fast")); \
	$(SHIFT_MODEL) -v 'pin=s_axi_wdata[30]' -v kind=hold_rising -v delta=10 $(HANDOFF_VIEW)_func_SS.lib > "$$scratch/slow.lib" \
	    || { echo "$@: no hold table of s_axi_wdata[30] to change"; exit 1; }; \
	$(call expect_fail,slow-s_axi_wdata30,^MISS  model: AXI inputs hold: s_axi_wdata\[30\],$(call handoff_check,model,func,SS,"$$scratch/slow.lib",$(HANDOFF_MODEL_MARGIN),"$$scratch/slow")); \
	$(call expect_fail,missing-model,cannot check,$(call handoff_check,model,func,SS,"$$scratch/missing.lib",$(HANDOFF_MODEL_MARGIN),"$$scratch/missing"))

# The LEF abstract and the bump table must stay those of release 2.1, so that
# release 3.0 drops into the chip in its place. The damaged copies move the
# outline by 10 nm and a VDD bump by 1 um.
FROZEN_VIEWS := tests/handoff/release_2_1.sha256
FROZEN_CHECK  = python3 scripts/check_frozen.py

.PHONY: frozen-views frozen-views-bad
frozen-views: handoff
	$(FROZEN_CHECK) $(FROZEN_VIEWS) $(HANDOFF_DIR)

frozen-views-bad: handoff
	@$(make_scratch); \
	cp $(HANDOFF_VIEW).lef $(HANDOFF_VIEW)_bumps.txt "$$scratch/"; \
	sed -i 's/^  SIZE 345.06 BY/  SIZE 345.07 BY/' "$$scratch/$(DESIGN).lef"; \
	! cmp -s $(HANDOFF_VIEW).lef "$$scratch/$(DESIGN).lef" || { echo "$@: no outline to move"; exit 1; }; \
	$(call expect_fail,moved-outline,$(DESIGN).lef not as in,$(FROZEN_CHECK) $(FROZEN_VIEWS) "$$scratch"); \
	cp $(HANDOFF_VIEW).lef "$$scratch/"; \
	sed -i '0,/^VDD  *22.530/s//VDD        23.530/' "$$scratch/$(DESIGN)_bumps.txt"; \
	! cmp -s $(HANDOFF_VIEW)_bumps.txt "$$scratch/$(DESIGN)_bumps.txt" || { echo "$@: no bump to move"; exit 1; }; \
	$(call expect_fail,moved-bump,$(DESIGN)_bumps.txt not as in,$(FROZEN_CHECK) $(FROZEN_VIEWS) "$$scratch"); \
	rm "$$scratch/$(DESIGN).lef"; \
	$(call expect_fail,missing-lef,cannot check,$(FROZEN_CHECK) $(FROZEN_VIEWS) "$$scratch"); \
	$(call expect_fail,missing-list,cannot check,$(FROZEN_CHECK) "$$scratch/missing.sha256" $(HANDOFF_DIR))

# Router DRC and final slack, failing on a miss that signoff/pending does not
# list, then on damaged copies of the logs, which must fail.
.PHONY: route-check route-check-bad
route-check: $(FINAL_DB)
	python3 scripts/check_route.py $(LOG_DIR) signoff/pending

route-check-bad: $(FINAL_DB)
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	mkdir -p "$$scratch/drc" "$$scratch/slack" "$$scratch/none"; \
	cp $(LOG_DIR)/route.log $(LOG_DIR)/final.log "$$scratch/drc/"; \
	sed -i 's/^Router violations: .*/Router violations: 3/' "$$scratch/drc/route.log"; \
	rm -f "$$scratch/drc/eco.log"; \
	$(call expect_fail,router-drc,^MISS  router DRC,python3 scripts/check_route.py "$$scratch/drc" /dev/null); \
	cp $(LOG_DIR)/route.log $(LOG_DIR)/final.log "$$scratch/slack/"; \
	sed -i -E 's/^(Timing, final, extracted, SS: setup )[-0-9.]+/\1-3.2/' "$$scratch/slack/final.log"; \
	$(call expect_fail,negative-setup,^MISS  setup slack,python3 scripts/check_route.py "$$scratch/slack" /dev/null); \
	$(call expect_fail,missing-log,cannot check,python3 scripts/check_route.py "$$scratch/none" /dev/null)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Everything from the checkout to the GDS and the hand-off views, with the
# netlist of the current RTL that sign-off compares the layout with, the whole
# sign-off command with the release bars, the project's own checks and the
# checks of the hand-off views, one after the other. A whole run of the
# command needs about 36 GB at four jobs, so it takes fewer jobs than the
# partial runs, and nothing else runs beside it.
SIGNOFF_FULL_JOBS ?= 4
SIGNOFF_FLAGS     ?= --release

.PHONY: signoff signoff-run handoff-checks
signoff: signoff-run own-checks handoff-checks

# The whole seed sweep comes first, so that sign-off judges a bench that
# holds at every seed.
signoff-run: seeds $(FINAL_GDS) $(FINAL_DEF) $(NETLIST) handoff
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

handoff-checks: handoff-sdc handoff-model ir-handoff frozen-views

# Ten worst endpoints by path class and the enable of every SRAM clock gate,
# timed on the parasitics that the last whole sign-off run extracted, one
# corner a session
WORST_DIR    := $(BLOCK_DIR)/reports/worst
WORST_CASES  := setup_func_SS setup_func_FF hold_func_SS hold_func_FF hold_shift_FF

.PHONY: worst-endpoints
worst-endpoints: $(foreach case,$(WORST_CASES),$(WORST_DIR)/$(case).txt)

$(WORST_DIR)/%.txt: $(FINAL_DEF) scripts/worst_endpoints.tcl
	@mkdir -p $(WORST_DIR)
	@set -- $(subst _, ,$*); test -s $(SIGNOFF_OUT)/parasitics/$$3.spef \
	    || { echo "worst-endpoints: no $(SIGNOFF_OUT)/parasitics/$$3.spef"; exit 1; }; \
	CHECK=$$1 SDC=constraints/$(DESIGN)_$$2.sdc CORNER=$$3 COUNT=10 DEF=$(FINAL_DEF) \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$3.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/worst_endpoints.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }; \
	sed -n '/^Class /,$$p' $@.log > $@

# Workload power of the last whole sign-off run split into SRAMs, clock
# network, registers and logic, and an estimate of scan shift power on the
# same parasitics
POWER_DIR := $(BLOCK_DIR)/reports/power

.PHONY: power-report
power-report: $(POWER_DIR)/split.txt $(POWER_DIR)/shift.txt

$(POWER_DIR)/split.txt: $(SIGNOFF_OUT)/power/instances.tsv scripts/power_split.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py $< --macro-mw 6 > $@
	@cat $@

$(POWER_DIR)/shift.txt: $(FINAL_DEF) scripts/power_shift.tcl
	@mkdir -p $(POWER_DIR)
	@test -s $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "power-report: no $(SIGNOFF_OUT)/parasitics/SS.spef"; exit 1; }
	DEF=$(FINAL_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/power_shift.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }
	sed -n '/^Group /,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$$/p' $@.log > $@
	grep '^SRAM clocks closed in shift' $@.log >> $@
	@grep -q '^Total' $@ || { echo "power-report: no total in $@.log"; exit 1; }
	@cat $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci: synth floorplan floorplan-bad place bumps-check early ir check check-bad final route-check route-check-bad bench seeds-ci seeds-bad clock-line-bad old-color old-color-bad reset-order reset-order-bad port-cases port-cases-bad access-duty access-duty-bad sram-use sram-use-bad clock-gates clock-gates-bad equiv equiv-bad spares spares-bad pins pins-bad

.PHONY: clean
clean:
	rm -rf $(BLOCK_DIR)
