#!/bin/bash
# Bad-input run of a project check

# The check must end with status 1, a finding, unless --status names
# another: 2 where the bad input is one that the check cannot run on
expected=1
if [ "$1" = "--status" ]; then
  expected=$2
  shift 2
fi

echo "Expecting status $expected from: $*"
"$@"
status=$?
if [ "$status" -eq "$expected" ]; then
  echo "The check failed on the bad input, as it should"
  exit 0
fi
echo "The check gave status $status on the bad input, not $expected"
exit 1
