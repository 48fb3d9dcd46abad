#!/usr/bin/env bash
# Installed tools of the flow
missing=()
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys sby yices-smt2 verilator klayout z3 make python3; do
    command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done
if [ "${#missing[@]}" -ne 0 ]; then
    echo "tools not installed: ${missing[*]}"
    exit 1
fi
echo "every tool of the flow is installed"
