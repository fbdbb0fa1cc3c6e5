#!/usr/bin/env bash
#------------------------------------------------------------------------------
# install_tools.sh  Install and check the tools the project needs
#------------------------------------------------------------------------------
set -euo pipefail

# Debian packages
packages=(make python3 tcl)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools of the chip machine image
for tool in signoff verilator yosys openroad sta iverilog python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool is not on PATH" >&2
        exit 1
    fi
done

if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
    echo "install_tools: the ASAP7 platform of OpenROAD-flow-scripts is missing" >&2
    exit 1
fi
