#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

for variable in FLOW_HOME PDK_ROOT; do
  if [ -z "${!variable:-}" ]; then
    echo "ci_flow: $variable is not set" >&2
    exit 1
  fi
done

start=$(date +%s)
make ci-flow
echo "ci_flow: passed in $(( $(date +%s) - start )) s"
