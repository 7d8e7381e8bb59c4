# ============================================================================
# tools.mk : commands and options of the team's four tools
# ============================================================================
# Included by the top-level Makefile, which names none of the tools itself.
# Each RUN_ variable is a command to which the Makefile adds its inputs, and
# each _INPUTS list joins the content stamp of its stage. The runners'
# thread counts do not change their results, so this file is no stamp input.

# ============================================================================
# Synthesis
# ============================================================================

# The script reads SDC_FUNC and writes into $(BUILD)/synth
RUN_SYNTH     = gatesyn tools/synth.tcl
SYNTH_INPUTS  = tools/synth.tcl

# Arguments: top module, Verilog of an ECO's added logic, netlist to write
RUN_ECO_SYNTH     = gatesyn tools/eco_synth.tcl
ECO_SYNTH_INPUTS  = tools/eco_synth.tcl

# ============================================================================
# Place and route
# ============================================================================

# OpenROAD Tcl scripts run to the end, with a log beside the stage's output
RUN_PNR       = laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(notdir $@).log

# The same with the log file given first, for several runs of one target
RUN_PNR_LOG   = laypnr -exit -no_splash -threads $(THREADS) -log

# ============================================================================
# Simulation
# ============================================================================

# Zero-delay runs of the testbench, with the models' timing checks off. The
# platform's SRAM models lack the kit's behavioral core, so the kit's models
# of the four-state checks serve here too, read after the design.
RUN_SIM       = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL
SIM_MODELS    = $(KIT_SIM_MODELS)

# The simulator reports a failed assertion on the log and exits with zero
SIM_ASSERT_FAIL = concurrent assertion failed

# ============================================================================
# Four-state checks
# ============================================================================

# The kit's own cell models and the SRAMs' functional views, read after the
# design so that their timescale does not pass on to it
KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SIM_MODELS  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Zero delay from X, with the models' timing checks off
RUN_SIM_X       = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL

# Arguments: RTL files, then $(KIT_SIM_MODELS)
RUN_XPROP       = $(RUN_SIM_X) --top xprop_tb tb/xprop_tb.sv

# The same run on a netlist with a waveform of its first TRACE_NS ns.
# Arguments: waveform file, netlist, $(KIT_SIM_MODELS)
TRACE_NS        ?= 2000
RUN_XPROP_DUMP  = $(RUN_XPROP) -timeout $(TRACE_NS)000 -vcd

# Arguments: netlist, $(KIT_SIM_MODELS), then the chain plusargs that
# scripts/scan_chains.py prints for that netlist
RUN_SCAN_SHIFT  = $(RUN_SIM_X) --top scan_shift_tb tb/scan_shift_tb.sv

# ============================================================================
# Equivalence
# ============================================================================

# Arguments: placed database, folder of the synthesis stages, RTL files
RUN_EQUIV      = tools/eqcheck/run.sh
EQUIV_INPUTS   = tools/eqcheck/run.sh tools/eqcheck/pbex.yaml tools/eqcheck/write_netlist.tcl
