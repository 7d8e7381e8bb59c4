# ============================================================================
# tools.mk : commands and options of the team's four tools
# ============================================================================
# Included by the top-level Makefile, which names none of the tools itself.
# Each RUN_ variable is a command to which the Makefile adds its inputs.

# ============================================================================
# Synthesis
# ============================================================================

# The script reads SDC_FUNC and writes into $(BUILD)/synth
RUN_SYNTH     = gatesyn tools/synth.tcl
SYNTH_INPUTS  = tools/synth.tcl tools/tools.mk

# ============================================================================
# Place and route
# ============================================================================

# OpenROAD Tcl scripts run to the end, with a log beside the stage's output
RUN_PNR       = laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(notdir $(basename $@)).log
PNR_INPUTS    = tools/tools.mk

# ============================================================================
# Simulation
# ============================================================================

RUN_SIM       = poppy sim --threads $(THREADS) --timescale 1ns/1ps
SIM_MODELS    = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
                $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# ============================================================================
# Equivalence
# ============================================================================

# Arguments: placed database, folder of the synthesis stages, RTL files
RUN_EQCHECK    = tools/eqcheck/run.sh
EQCHECK_INPUTS = tools/eqcheck/run.sh tools/eqcheck/pbex.yaml tools/eqcheck/write_netlist.tcl tools/tools.mk
