# ==============================================================================
# tools.mk          Tool commands for each step of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Versions, printed into every log folder
# ------------------------------------------------------------------------------

TOOL_VERSIONS = { gatesyn --version; laypnr --version; eqcheck --version; poppy --version; }

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The run record makes the exit code follow the end of the run, so a refused
# library or SDC line stops make.
# $(call synthesize,FOLDER)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# laypnr's databases are read by laypnr alone, so the DEF and Verilog that
# sign-off and the equivalence check read are written by this hook.
EXPORT_SCRIPT = tools/export.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE = tools/eqcheck_job.sh

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# One bench run on the RTL: FOLDER RTL_FOLDER SEED "PLUSARGS" TOP...
SIMULATE_RTL = tools/sim_rtl.sh
