#!/usr/bin/env bash
# Tool presence check

status=0
for tool in signoff verilator openroad gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null 2>&1; then
    echo "tools: $tool found at $(command -v "$tool")"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
