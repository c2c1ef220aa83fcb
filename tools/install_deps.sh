#!/usr/bin/env bash
set -euo pipefail

# DEBIAN PACKAGES
needed=()
command -v make >/dev/null || needed+=(make)
command -v python3 >/dev/null || needed+=(python3)
command -v tclsh >/dev/null || needed+=(tcl)
command -v sha256sum >/dev/null || needed+=(coreutils)
command -v iverilog >/dev/null || needed+=(iverilog)
if [ ${#needed[@]} -gt 0 ]; then
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y "${needed[@]}"
fi

# EDA TOOLS
# These come with the machine image, not with a package manager, so a missing one stops the run.
missing=0
for tool in signoff verilator yosys openroad sta klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
for variable in PDK_ROOT FLOW_HOME; do
    if [ -z "${!variable:-}" ] || [ ! -d "${!variable}" ]; then
        echo "missing folder: \$$variable" >&2
        missing=1
    fi
done
exit $missing
