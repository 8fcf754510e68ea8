#!/bin/sh
# Run one of the project's own checks under its key in signoff/pending
key=$1
shift

listed=0
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  listed=1
fi

if "$@"; then
  if [ $listed = 1 ]; then
    echo "CHECK PASS $key: still listed in signoff/pending; remove the row"
    exit 0
  fi
  echo "CHECK PASS $key"
  exit 0
fi

if [ $listed = 1 ]; then
  echo "CHECK OPEN $key: fails, listed in signoff/pending"
  exit 0
fi
echo "CHECK FAIL $key"
exit 1
