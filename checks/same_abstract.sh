#!/bin/sh
# Usage: same_abstract.sh LEF SHA256
lef=$1
expected=$2
if [ ! -s "$lef" ]; then
    echo "CHECK FAIL: no abstract at $lef"
    exit 1
fi
sum=$(sha256sum < "$lef" | cut -d' ' -f1)
if [ "$sum" != "$expected" ]; then
    echo "CHECK FAIL: $lef differs from release 1.1's abstract (sha256 $sum)"
    exit 1
fi
echo "CHECK PASS: $lef is release 1.1's abstract"
