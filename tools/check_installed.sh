#!/bin/bash
# The sign-off command and the design tools that come with the machine
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout sby yices-smt2; do
  command -v "$tool" > /dev/null || { echo "CI: $tool is not installed"; exit 1; }
done
