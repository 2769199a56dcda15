#!/bin/sh
# Project check with the open items
#
# Runs one of the project's own checks. A failure whose key stands in
# signoff/pending is reported as a listed miss and does not stop the build;
# any other failure does, and so does a listed key whose check now passes.
key="$1"
shift
reason=$(awk -v key="$key" '$1 == key { sub(/^[^ ]+[ ]+/, ""); print }' signoff/pending)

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
if [ -n "$reason" ]; then
    echo "LISTED MISS $key (exit $status): $reason"
    exit 0
fi
echo "FAIL $key (exit $status), not listed in signoff/pending"
exit "$status"
