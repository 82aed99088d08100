#!/usr/bin/env bash
# Install what the build and CI use
set -euo pipefail

# Debian packages by the command that needs them
declare -A packages=(
  [make]=make
  [tclsh]=tcl
  [python3]=python3
  [sha256sum]=coreutils
  [gcc]=gcc
  [patch]=patch
)
if [ "${1:-}" = "--model" ]; then
  packages[rumur]=rumur
fi

missing=()
for command in "${!packages[@]}"; do
  if ! command -v "$command" > /dev/null; then
    missing+=("${packages[$command]}")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_deps: installing ${missing[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
else
  echo "install_deps: every Debian package present"
fi

# Check the machine's own EDA tools, which no package provides
status=0
design_tools=$(grep -v '^#' "$(dirname "$0")/../tools/commands")
for command in signoff openroad verilator sby $design_tools; do
  if command -v "$command" > /dev/null; then
    echo "install_deps: $command found"
  else
    echo "install_deps: FAIL $command is not installed on this machine"
    status=1
  fi
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "install_deps: FAIL the ASAP7 platform is not found under FLOW_HOME"
  status=1
fi
exit $status
