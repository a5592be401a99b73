#!/bin/bash
# Bad-input run of a project check

echo "Expecting a finding from: $*"
"$@"
status=$?
if [ "$status" -eq 1 ]; then
  echo "The check failed on the bad input, as it should"
  exit 0
fi
echo "The check gave status $status on the bad input, not 1"
exit 1
