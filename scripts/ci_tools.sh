#!/usr/bin/env bash
# Installs the Debian packages that CI uses and fails on any other tool that is missing
set -u

packages=()
command -v make > /dev/null || packages+=(make)
command -v python3 > /dev/null || packages+=(python3)
command -v gzip > /dev/null || packages+=(gzip)
command -v patch > /dev/null || packages+=(patch)
command -v jq > /dev/null || packages+=(jq)
if [ ${#packages[@]} -gt 0 ]; then
  apt-get update -q && apt-get install -y -q "${packages[@]}" || exit 1
fi

# The EDA tools of the machine image, which no package manager here provides
missing=0
for tool in make python3 patch jq verilator iverilog yosys openroad signoff; do
  if path=$(command -v "$tool"); then
    echo "$tool: $path"
  else
    echo "$tool: missing"
    missing=1
  fi
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || { echo "FLOW_HOME does not hold OpenROAD-flow-scripts"; missing=1; }
exit $missing
