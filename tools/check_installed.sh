#!/usr/bin/env bash
# ============================================================================
# check_installed.sh : fail when a tool that the flow needs is missing
# ============================================================================
set -euo pipefail

# Synthesis, placement and routing, simulation and equivalence
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Open tools and the sign-off command
for tool in signoff verilator openroad klayout; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
