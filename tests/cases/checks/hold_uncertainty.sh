#!/bin/bash
# the constraints with every hold uncertainty raised to PS picoseconds, on standard output
# usage: hold_uncertainty.sh SDC PS
set -euo pipefail
grep -q '^set_clock_uncertainty -hold [0-9.]* ' "$1"
sed "s/^set_clock_uncertainty -hold [0-9.]* /set_clock_uncertainty -hold $2 /" "$1"
