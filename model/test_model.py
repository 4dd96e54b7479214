#!/usr/bin/env python3
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bfw_model as model  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")


# TWIDDLE TABLE
for k in range(32):
    wanted = (min(2047, round(2048 * math.cos(2 * math.pi * k / 32))),
              min(2047, round(-2048 * math.sin(2 * math.pi * k / 32))))
    expect(f"twiddle {k}", model.twiddle(k), wanted)

# ROUNDING AND SATURATION
expect("round 4096", model.round_shift(4096, 13), 1)
expect("round 4095", model.round_shift(4095, 13), 0)
expect("round -4096", model.round_shift(-4096, 13), 0)
expect("round -4097", model.round_shift(-4097, 13), -1)
expect("sat high", model.sat18(131072), 131071)
expect("sat low", model.sat18(-131072), -131071)
expect("sat inside", model.sat18(-131071), -131071)

# PLANE WAVE ON BEAM (8, 2)
# Pol 0 carries 4096 * j^(n1 + n2) on every port, pol 1 is zero, G = 2, L = 2.
# Stage one: sum of j^n1 * W(8 n1) is 2 * (2047 + 2048 + 2048 + 2047) = 16380,
# so X[8][0] = floor((16380 * 4096 + 4096) / 8192) = 8190 and X[8][1] = j * 8190.
# Stage two: y[8][b2] = round12(8190 * 2047 - 8190 * WQ(4 b2), 8190 * WI(4 b2)).
quarter = [(1, 0), (0, 1), (-1, 0), (0, -1)]
wave = [(0, 0)] * 32
for n2 in range(2):
    for n1 in range(8):
        i, q = quarter[(n1 + n2) % 4]
        wave[8 * n2 + n1] = (4096 * i, 4096 * q)
result = model.analyse_ue([wave, wave], 2, 2, 0)
expect("wave X[8]", result.X[0][0][8], [(8190, 0), (0, 8190)])
expect("wave y[8]", result.y[1][0][8], [(4093, 4093), (6988, 2895), (8188, 0), (6988, -2895),
                                        (4093, -4095), (1198, -2895), (0, 0), (1198, 2895)])
expect("wave E[64..71]", result.E[64:72], [65440, 111744, 130944, 111744, 65472, 19172, 0, 19172])
expect("wave group", result.group, (0, 2))
expect("wave group sums q1 = 0", result.group_sums[0:4], [130912, 130916, 130944, 130916])
expect("wave beams", result.beams, [66, 2])
expect("wave c", result.c, [[(16376, 0), (0, 0), (0, 0), (0, 0)]])
expect("wave k*", result.k_star, 0)
expect("wave report", model.report_beats(result, 5), [0x8142880000000242, 0x7, 0x8888])

# ALL-ZERO UE
zero = [[(0, 0)] * 32 for _ in range(3)]
result = model.analyse_ue(zero, 3, 4, 1)
expect("zero group", result.group, (0, 0))
expect("zero beams", result.beams, [0, 4, 32, 36])
expect("zero report", model.report_beats(result, 0),
       [0x8005C00024200400, 0xFFFFFF, 0x88888888, 0x88888888])

# TIE RULES
flat = [7] * 256
expect("equal energies", model.search(flat, 3)[:2], ((0, 0), [0, 4, 32]))
two_peaks = [0] * 256
two_peaks[model.beam_index(9, 1)] = two_peaks[model.beam_index(5, 1)] = 40
expect("equal beams in a group", model.search(two_peaks, 2)[:2], ((1, 1), [41, 73]))
two_groups = [0] * 256
two_groups[model.beam_index(2, 3)] = two_groups[model.beam_index(1, 2)] = 40
expect("equal groups", model.search(two_groups, 2)[0], (1, 2))
expect("equal pairs", model.strongest_pair([3, 7, 7, 1]), 1)
for z, psk8, wanted in [((181, 75), 1, 0), ((75, 181), 1, 1), ((-75, 181), 1, 2),
                        ((-181, -75), 1, 4), ((181, -75), 1, 0), ((0, 0), 1, 0), ((0, 0), 0, 0),
                        ((1, 1), 0, 0), ((-1, 1), 0, 1), ((-1, -1), 0, 2), ((1, -1), 0, 0),
                        ((0, 5), 0, 1), ((0, 5), 1, 2), ((180, 75), 1, 1), ((182, 75), 1, 0),
                        ((181, 76), 1, 1)]:
    expect(f"phase {z} psk8={psk8}", model.phase_index(*z, psk8), wanted)
for power, strongest, wanted in [(3, 4, 7), (2, 4, 6), (3, 8, 6), (3, 128, 2), (1, 128, 1),
                                 (1, 129, 0), (0, 5, 0), (0, 0, 7)]:
    expect(f"amplitude {power}/{strongest}", model.wideband_amplitude(power, strongest), wanted)
expect("subband at threshold", model.subband_amplitude(25, 100, 3), 1)
expect("subband below threshold", model.subband_amplitude(24, 100, 3), 0)

# BEAT LAYOUT
expect("error report", model.error_report(7, 32, 4, 1), [0xC1FFC00000000000])
expect("UE number wraps", (model.header_beat(300, 1, 2, 0) >> 54) & 0xFF, 44)
extremes = [(-32768, 32767), (32767, -32768), (-1, 0), (0, -1)]
expect("beat packing", model.pack_beat(extremes), 0xFFFF0000_0000FFFF_80007FFF_7FFF8000)
expect("beat unpacking", model.unpack_beat(model.pack_beat(extremes)), extremes)

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("model self-check passed")
