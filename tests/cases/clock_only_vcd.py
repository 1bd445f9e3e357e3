#!/usr/bin/env python3
"""Writes a value-change dump that holds one clock port alone: clock_only_vcd.py OUT SCOPE PORT PERIOD_NS CYCLES"""
import sys

out, scope, port, period, cycles = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), int(sys.argv[5])
half = period * 1000 / 2
names = scope.split("/")

with open(out, "w") as dump:
    dump.write("$timescale 1 ps $end\n")
    for name in names:
        dump.write(f"$scope module {name} $end\n")
    dump.write(f"$var wire 1 ! {port} $end\n")
    dump.write("$upscope $end\n" * len(names))
    dump.write("$enddefinitions $end\n#0\n$dumpvars\n0!\n$end\n")
    for edge in range(1, 2 * cycles + 1):
        dump.write(f"#{round(edge * half)}\n{edge % 2}!\n")
