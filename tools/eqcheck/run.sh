#!/usr/bin/env bash
# ============================================================================
# run.sh : eqcheck of the placed netlist against the RTL
# ============================================================================
# Usage: tools/eqcheck/run.sh PLACED_DB STAGES RTL_FILE...
# Environment: BUILD, THREADS, FLOW_HOME
set -euo pipefail

placed=$1
stages=$2
shift 2

platform=$FLOW_HOME/platforms/ihp-sg13g2
libs=(--lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      --lib "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      --lib "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with everything it reads one level below.
work=$(realpath -m "$BUILD/equivalence")
rm -rf "$work"
mkdir -p "$work/in"

# Reference: the RTL, whose scan outputs are tied low, without them
gatesyn ref --top pbex "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Candidate: the placed netlist, without its scan outputs
IN_DB=$placed OUT_NETLIST=$work/in/net.v \
  laypnr -exit -no_splash -log "$work/write_netlist.log" "$(dirname "$0")/write_netlist.tcl"

cp -r "$stages" "$work/in/stages"
sed -e "s#PLATFORM#$platform#g" -e "s#THREADS#${THREADS:-4}#" "$(dirname "$0")/pbex.yaml" > "$work/job.yaml"

# Only exit 0 is a proof; 2 means that no answer was found
cd "$work"
eqcheck --config job.yaml
touch passed
