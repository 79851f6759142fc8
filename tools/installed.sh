#!/bin/bash
# the machine's chip tools and sign-off command, which the landing check cannot install
for tool in gatesyn laypnr eqcheck poppy openroad sta verilator klayout signoff; do
  if ! command -v $tool > /dev/null; then
    echo "ci: $tool is not installed"
    exit 1
  fi
done
