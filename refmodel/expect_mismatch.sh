#!/bin/sh
# The checker must accept the good log and reject the corrupted one.
cd "$(dirname "$0")/.." || exit 1
python3 refmodel/check_trace.py tests/cases/trace_good.log || exit 1
if python3 refmodel/check_trace.py tests/cases/trace_corrupt.log; then
    echo "corrupted trace was accepted"
    exit 1
fi
echo "corrupted trace rejected as expected"
