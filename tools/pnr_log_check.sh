#!/bin/sh
# Place-and-route log check
# Fails on a constraint that names nothing: a port, cell, pin, net or clock
# that was not found, or an exception left with an empty list.
set -e
log=$1
if grep -E '\[WARNING STA-(0336|0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0368|0369|0370|0371|0372|0373|0374|0375|0376|0377|0378|0379|0380|0381|0382|0383|0384|0385|0386|0387|0388|0389|0390|0391|0392|0393|0394|0395|0396|0397|0398|0399|0400|0471)\]|not found\.|does nothing' "$log"; then
    echo "FAIL: $log has constraints that match nothing"
    exit 1
fi
echo "log check: $log clean"
