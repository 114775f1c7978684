#!/usr/bin/env bash
# the commands that the checks of a landing call
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
