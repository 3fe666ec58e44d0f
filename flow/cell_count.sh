#!/bin/sh
# cell counts from a Yosys stat report: total, registers and threshold flavours
awk '
  /^ +[0-9]+ +[0-9.Ee+-]+ +[A-Za-z0-9_]+_ASAP7_75t_[LRS]L?$/ {
    count = $1; cell = $3; total += count
    vt = cell; sub(/.*_ASAP7_75t_/, "", vt); flavour[vt] += count
    if (cell ~ /^(DFF|SDF|DHL|DLL|ASYNC)/) registers += count
    if (cell ~ /^ICG/) gates += count
  }
  /^ +[0-9]+ +[0-9.Ee+-]+ +fakeram/ { memories += $1 }
  /Chip area for module/ { area = $NF }
  END {
    printf "cells %d\nregisters %d\nclock_gates %d\nmemories %d\narea_um2 %s\n", total, registers, gates, memories, area
    for (vt in flavour) printf "cells_%s %d %.1f%%\n", vt, flavour[vt], 100 * flavour[vt] / total
  }' "$1"
