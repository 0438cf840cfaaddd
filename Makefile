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

SYNTH_DIR    := $(BLOCK_DIR)/synth
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) $(SDC_SHIFT) tools/synth.tcl tools/tools.mk
SYNTH_ENV     = TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) NETLIST=$(NETLIST) \
                RTL_FILES='$(RTL_FILES)' INC_DIRS='$(INC_DIRS)' \
                LIBERTY_FILES='$(LIBS_SLOW)' LEF_FILES='$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)' \
                DONT_USE_CELLS='$(DONT_USE)' SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SDC_HELPER) \
                PARAMETERS='$(PARAMETERS)'

.PHONY: synth
synth: $(NETLIST)

# The netlist is the same at any thread count, so THREADS is no input.
$(STAMP_DIR)/synth: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_ENV))

$(NETLIST): $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(TOOL_VERSIONS) > $(SYNTH_DIR)/versions.txt 2>&1
	$(SYNTH_ENV) THREADS=$(THREADS) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC_FUNC) $(SDC_SHIFT) $(SYNTH_DIR)/
	@cat $(SYNTH_DIR)/summary.rpt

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
# Every stage reruns when the library that it sources or a hook changes.
LAYOUT_COMMON := flow/tables.tcl flow/scan.tcl flow/timing.tcl $(wildcard tools/hooks/*.tcl)
LOG_DIR       := $(BLOCK_DIR)/logs

LAYOUT_ENV     = BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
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

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(FLOORPLAN_DB),$(NETLIST)))
# The grid lands its M9 pieces under the bumps, so it follows the bump map.
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(PDN_DB),$(FLOORPLAN_DB) $(BUMP_MAP)))
$(eval $(call layout_stage,place,flow/place.tcl,$(PLACE_DB),$(PDN_DB)))

# The equivalence check reads Verilog, which the stages do not write.
$(BLOCK_DIR)/%.v: $(BLOCK_DIR)/%.odb $(EXPORT_SCRIPT)
	$(LAYOUT_ENV) STAGE_DB=$< VERILOG_OUT=$@ \
	    $(call layout,$(EXPORT_SCRIPT),$(LOG_DIR)/$*_export.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$*_export.log; exit 1; }

# ------------------------------------------------------------------------------
# Bump map
# ------------------------------------------------------------------------------

# Sign-off feeds the grid at the bumps that flow/bumps.tcl places over the
# outline, and its configuration includes them, so every sign-off run needs
# the floorplan.
$(STAMP_DIR)/bumps: FORCE $(FLOORPLAN_DB)
	$(call stamp,$@,flow/bumps.tcl $(LAYOUT_COMMON) $(FLOORPLAN_DB),$(LAYOUT_ENV))

$(BUMPS) $(BUMP_MAP) &: $(STAMP_DIR)/bumps
	@mkdir -p $(LOG_DIR)
	rm -f $(BUMPS) $(BUMP_MAP)
	$(LAYOUT_ENV) $(call layout,flow/bumps.tcl,$(LOG_DIR)/bumps.log) > /dev/null 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/bumps.log; exit 1; }
	@test -s $(BUMPS) -a -s $(BUMP_MAP) || { echo "flow/bumps.tcl wrote no $(BUMPS) and $(BUMP_MAP)"; exit 1; }

# Sign-off reads the committed copy, so that the bench needs no floorplan.
# bumps-check fails when the copy differs from the map of this outline.
BUMPS_COPY := signoff/$(DESIGN)_bumps.toml

.PHONY: bumps bumps-check
bumps: $(BUMPS)

bumps-check: $(BUMPS)
	@cmp -s $(BUMPS) $(BUMPS_COPY) || { diff $(BUMPS) $(BUMPS_COPY) | head -n 20; \
	    echo "$(BUMPS_COPY) differs from the map of this outline: copy $(BUMPS) over it"; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_RUN   = signoff run $(SIGNOFF_TOML) -j $(THREADS)
EARLY_DB     ?= $(PLACE_DB:.odb=.def)
LAST_NETLIST ?= $(PLACE_DB:.odb=.v)
EQUIV_DIR    := $(BLOCK_DIR)/eqcheck

.PHONY: early check bench eqcheck
early: $(EARLY_DB)
	$(SIGNOFF_RUN) --out $(BLOCK_DIR)/signoff/early --early $(EARLY_DB)

check: $(PLACE_DB:.odb=.def)
	BLOCK_DIR=$(BLOCK_DIR) python3 scripts/check_floorplan.py $(PLACE_DB:.odb=.def)

bench:
	$(SIGNOFF_RUN) --out $(BLOCK_DIR)/signoff/bench --only lock,design,bench

eqcheck: $(LAST_NETLIST) $(NETLIST)
	TOP=$(TOP) RTL_FILES='$(RTL_FILES)' INC_DIRS='$(INC_DIRS)' LIBERTY_FILES='$(LIBS_SLOW)' \
	    THREADS=$(THREADS) HINTS=$(SYNTH_DIR)/stages \
	    $(EQUIVALENCE) $(LAST_NETLIST) $(EQUIV_DIR)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci: synth floorplan place early check bench eqcheck

.PHONY: clean
clean:
	rm -rf $(BLOCK_DIR)
