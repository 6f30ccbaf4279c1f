#!/usr/bin/env python3
# ============================================================================
# gen_phasor_table.py
# Quarter-wave case table for the phasor lookup
# ============================================================================

import math

ENTRIES   = 65
AMPLITUDE = 511


def quarter_wave(index):
    return math.floor(AMPLITUDE * math.sin(math.pi * index / 128) + 0.5)


def main():
    for index in range(ENTRIES):
        label = f"7'd{index}:"
        print(f"      {label:<8}magnitude = 9'd{quarter_wave(index)};")


if __name__ == "__main__":
    main()
