#!/usr/bin/env bash
# Tool check for the build and CI
set -euo pipefail

# Install the Debian packages that the project's scripts use
packages=(make python3 bc patch python3-numpy)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install: apt-get install ${missing[*]}"
  apt-get update -qq
  apt-get install -y -qq "${missing[@]}"
fi

# Check the EDA tools, which come with the machine and not from a registry
status=0
for tool in yosys openroad verilator iverilog klayout signoff; do
  if command -v "$tool" >/dev/null; then
    echo "install: found $tool"
  else
    echo "install: missing $tool"
    status=1
  fi
done
for folder in "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" "${PDK_ROOT:-/opt/pdk}/asap7"; do
  if [ -d "$folder" ]; then
    echo "install: found $folder"
  else
    echo "install: missing $folder"
    status=1
  fi
done
exit $status
