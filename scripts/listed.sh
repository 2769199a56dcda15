#!/bin/sh
# Project check with the open items
#
# Runs one of the project's own checks under its key in signoff/pending. A
# row lists one miss and begins with the figure that it accepts (49.5% or
# 1.4385), which the check reads from LISTED_FIGURE. The check exits with 3
# when that miss, within its figure, is all that it finds, and only that is
# reported as a listed miss. Any other failure stops the build, listed or
# not, and so does a listed key whose check now passes.
key="$1"
shift
reason=$(awk -v key="$key" '$1 == key { sub(/^[^ ]+[ ]+/, ""); print }' signoff/pending)
LISTED_FIGURE=$(echo "$reason" | awk 'NR == 1 && $1 ~ /^[0-9.]+%?,?$/ { sub(/%?,?$/, "", $1); print $1 }')
export LISTED_FIGURE

echo "== check $key"
"$@"
status=$?

# judge the result against the list
if [ "$status" -eq 0 ] && [ -n "$reason" ]; then
    echo "FAIL $key passes but is still listed in signoff/pending: remove the row"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "PASS $key"
    exit 0
fi
if [ "$status" -eq 3 ] && [ -n "$LISTED_FIGURE" ]; then
    echo "LISTED MISS $key within $LISTED_FIGURE: $reason"
    exit 0
fi
if [ -n "$reason" ]; then
    echo "FAIL $key (exit $status): signoff/pending lists only the miss within its figure"
    exit "$status"
fi
echo "FAIL $key (exit $status), not listed in signoff/pending"
exit "$status"
