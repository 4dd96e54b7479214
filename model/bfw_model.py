#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

# SIZES
PORTS = 32
BEAMS = 256
VALUE_MAX = 131071
ENERGY_MASK = (1 << 32) - 1

# TWIDDLES
TWIDDLE = (
    (2047, 0), (2009, -400), (1892, -784), (1703, -1138),
    (1448, -1448), (1138, -1703), (784, -1892), (400, -2009),
    (0, -2048), (-400, -2009), (-784, -1892), (-1138, -1703),
    (-1448, -1448), (-1703, -1138), (-1892, -784), (-2009, -400),
    (-2048, 0), (-2009, 400), (-1892, 784), (-1703, 1138),
    (-1448, 1448), (-1138, 1703), (-784, 1892), (-400, 2009),
    (0, 2047), (400, 2009), (784, 1892), (1138, 1703),
    (1448, 1448), (1703, 1138), (1892, 784), (2009, 400),
)


def twiddle(k):
    return TWIDDLE[k % 32]


# ARITHMETIC
def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def round_shift(acc, shift):
    return (acc + (1 << (shift - 1))) >> shift


def sat18(value):
    return max(-VALUE_MAX, min(VALUE_MAX, value))


def finish(acc, shift):
    return (sat18(round_shift(acc[0], shift)), sat18(round_shift(acc[1], shift)))


def port(n1, n2, pol):
    return 16 * pol + 8 * n2 + n1


# PROJECTION
def stage_one(samples, pol):
    """X[b1][n2] of one group and polarization."""
    X = []
    for b1 in range(32):
        row = []
        for n2 in range(2):
            acc_i = acc_q = 0
            for n1 in range(8):
                pi, pq = multiply(samples[port(n1, n2, pol)], twiddle(b1 * n1))
                acc_i += pi
                acc_q += pq
            row.append(finish((acc_i, acc_q), 13))
        X.append(row)
    return X


def stage_two(X):
    """y[b1][b2] from the stage-one values of one group and polarization."""
    y = []
    for b1 in range(32):
        row = []
        for b2 in range(8):
            acc_i = acc_q = 0
            for n2 in range(2):
                pi, pq = multiply(X[b1][n2], twiddle(4 * b2 * n2))
                acc_i += pi
                acc_q += pq
            row.append(finish((acc_i, acc_q), 12))
        y.append(row)
    return y


def energy_term(value):
    return (value[0] * value[0] + value[1] * value[1]) >> 10


def beam_energies(y_all):
    """E[b] summed over every group and polarization, y_all[g][pol][b1][b2]."""
    E = [0] * BEAMS
    for passes in y_all:
        for y in passes:
            for b1 in range(32):
                for b2 in range(8):
                    b = beam_index(b1, b2)
                    E[b] = (E[b] + energy_term(y[b1][b2])) & ENERGY_MASK
    return E


# BEAMS AND GROUPS
def beam_index(b1, b2):
    return 8 * b1 + b2


def beam_coordinates(b):
    return divmod(b, 8)


def group_beams(q1, q2):
    """The 16 beams of orthogonal group (q1, q2) in ascending index."""
    return [beam_index(4 * i1 + q1, 4 * i2 + q2) for i1 in range(8) for i2 in range(2)]


# SEARCH
def strongest_beams(E, candidates, L):
    remaining = list(candidates)
    chosen = []
    for _ in range(L):
        best = remaining[0]
        for b in remaining[1:]:
            if E[b] > E[best] or (E[b] == E[best] and b < best):
                best = b
        chosen.append(best)
        remaining.remove(best)
    return chosen


def search(E, L):
    """Selected (q1, q2), its beams in the order chosen, and every group sum by q."""
    sums = []
    best = None
    for q1 in range(4):
        for q2 in range(4):
            beams = strongest_beams(E, group_beams(q1, q2), L)
            total = sum(E[b] for b in beams)
            sums.append(total)
            if best is None or total > best[0]:
                best = (total, (q1, q2), beams)
    return best[1], best[2], sums


# COEFFICIENTS
def subband_count(G):
    return (G + 1) // 2


def coefficients(y_all, beams, G):
    """c[s][k] with k = 2l + pol, summed over the groups of subband s."""
    c = []
    for s in range(subband_count(G)):
        row = []
        for l, b in enumerate(beams):
            b1, b2 = beam_coordinates(b)
            for pol in range(2):
                total_i = total_q = 0
                for g in (2 * s, 2 * s + 1):
                    if g < G:
                        value = y_all[g][pol][b1][b2]
                        total_i += value[0]
                        total_q += value[1]
                row.append((total_i, total_q))
        c.append(row)
    return c


def subband_powers(c):
    return [[ci * ci + cq * cq for ci, cq in row] for row in c]


def wideband_powers(Q):
    return [sum(row[k] for row in Q) for k in range(len(Q[0]))]


def strongest_pair(P):
    k_star = 0
    for k in range(1, len(P)):
        if P[k] > P[k_star]:
            k_star = k
    return k_star


# QUANTIZATION
AMPLITUDE_RULES = ((7, 4, 3), (6, 8, 3), (5, 16, 3), (4, 32, 3), (3, 64, 3), (2, 128, 3), (1, 128, 1))


def wideband_amplitude(power, strongest):
    for index, left, right in AMPLITUDE_RULES:
        if left * power >= right * strongest:
            return index
    return 0


def subband_amplitude(power, wideband, S):
    return 1 if 4 * S * power >= 3 * wideband else 0


def relative_phase(c, reference):
    zr = c[0] * reference[0] + c[1] * reference[1]
    zi = c[1] * reference[0] - c[0] * reference[1]
    return zr, zi


def phase_projections(zr, zi):
    return [256 * zr, 181 * (zr + zi), 256 * zi, 181 * (zi - zr),
            -256 * zr, -181 * (zr + zi), -256 * zi, 181 * (zr - zi)]


def phase_index(zr, zi, psk8):
    d = phase_projections(zr, zi)
    candidates = range(8) if psk8 else range(0, 8, 2)
    best = None
    for i in candidates:
        if best is None or d[i] > d[best]:
            best = i
    return best if psk8 else best // 2


# ONE UE
@dataclass
class Analysis:
    G: int
    L: int
    psk8: int
    X: list            # X[g][pol][b1][n2]
    y: list            # y[g][pol][b1][b2]
    E: list
    group_sums: list   # by q = 4 q1 + q2
    group: tuple       # (q1, q2)
    beams: list
    c: list            # c[s][k]
    Q: list            # Q[s][k]
    P: list
    k_star: int
    amplitudes: list   # a[k]
    subband_bits: list  # [s][k]
    phases: list       # [s][k]


def analyse_ue(samples, G, L, psk8):
    """Every intermediate result of one UE, samples[g][p] as (I, Q) pairs."""
    X_all = []
    y_all = []
    for g in range(G):
        X_pair = [stage_one(samples[g], pol) for pol in range(2)]
        X_all.append(X_pair)
        y_all.append([stage_two(X) for X in X_pair])
    E = beam_energies(y_all)
    group, beams, group_sums = search(E, L)
    c = coefficients(y_all, beams, G)
    Q = subband_powers(c)
    P = wideband_powers(Q)
    k_star = strongest_pair(P)
    S = subband_count(G)
    amplitudes = [wideband_amplitude(P[k], P[k_star]) for k in range(2 * L)]
    subband_bits = [[subband_amplitude(Q[s][k], P[k], S) for k in range(2 * L)] for s in range(S)]
    phases = [[phase_index(*relative_phase(c[s][k], c[s][k_star]), psk8) for k in range(2 * L)]
              for s in range(S)]
    return Analysis(G, L, psk8, X_all, y_all, E, group_sums, group, beams, c, Q, P, k_star,
                    amplitudes, subband_bits, phases)


# REPORT BEATS
def field(value, width, low):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def header_beat(number, G, L, psk8, error=0, group=(0, 0), k_star=0, beams=()):
    beat = field(1, 1, 63) | field(error, 1, 62) | field(number % 256, 8, 54)
    beat |= field(G - 1, 5, 49) | field(L - 1, 2, 47) | field(psk8, 1, 46)
    beat |= field(group[0], 2, 44) | field(group[1], 2, 42) | field(k_star, 3, 39)
    for l, b in enumerate(beams):
        beat |= field(b, 8, 8 * l)
    return beat


def amplitude_beat(amplitudes):
    beat = 0
    for k, a in enumerate(amplitudes):
        beat |= field(a, 3, 3 * k)
    return beat


def subband_word(bits, phases):
    word = 0
    for k, (bit, phase) in enumerate(zip(bits, phases)):
        word |= field(bit, 1, 4 * k + 3) | field(phase, 3, 4 * k)
    return word


def report_beats(result, number):
    beats = [header_beat(number, result.G, result.L, result.psk8, 0, result.group,
                         result.k_star, result.beams),
             amplitude_beat(result.amplitudes)]
    for bits, phases in zip(result.subband_bits, result.phases):
        beats.append(subband_word(bits, phases))
    return beats


def error_report(number, G, L, psk8):
    return [header_beat(number, G, L, psk8, error=1)]


def report_ue(samples, G, L, psk8, number):
    """The 64-bit report beats of one well-formed UE, the last one carrying tlast."""
    return report_beats(analyse_ue(samples, G, L, psk8), number)


# STREAM FORMATS
def signed16(value):
    return value - 65536 if value & 0x8000 else value


def pack_beat(values):
    """128-bit tdata from four (I, Q) port samples."""
    data = 0
    for f, (i, q) in enumerate(values):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * f)
    return data


def unpack_beat(data):
    values = []
    for f in range(4):
        word = (data >> (32 * f)) & 0xFFFFFFFF
        values.append((signed16(word & 0xFFFF), signed16(word >> 16)))
    return values


def samples_to_beats(samples):
    beats = []
    for group in samples:
        for j in range(8):
            beats.append(pack_beat(group[4 * j:4 * j + 4]))
    return beats


def beats_to_samples(beats, G):
    samples = []
    for g in range(G):
        group = []
        for j in range(8):
            group.extend(unpack_beat(beats[8 * g + j]))
        samples.append(group)
    return samples


def read_hex(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                entries.append(int(text, 16))
    if not entries or len(entries) != entries[0] + 1:
        raise ValueError(f"{path}: entry count does not match entry 0")
    return entries[1:]


def decode_config(word):
    return {"psk8": (word >> 1) & 1, "L": (word >> 4) & 7, "G": (word >> 8) & 63}


# DUMP
def load_case(case_dir):
    ues = read_hex(os.path.join(case_dir, "ue.hex"))
    srs = read_hex(os.path.join(case_dir, "srs.hex"))
    rpt = read_hex(os.path.join(case_dir, "rpt.hex"))
    case = []
    offset = 0
    for entry in ues:
        count = entry & 0xFFFF
        config = decode_config(entry >> 32)
        config["malformed"] = (entry >> 16) & 1
        config["beats"] = [beat & ((1 << 128) - 1) for beat in srs[offset:offset + count]]
        offset += count
        case.append(config)
    reports = [[]]
    for entry in rpt:
        reports[-1].append(entry)
        if entry >> 64:
            reports.append([])
    return case, reports


def print_complex_table(title, rows, row_name, column_name):
    print(title)
    print(f"  {row_name:>4} " + " ".join(f"{f'{column_name}={n}':<20}" for n in range(len(rows[0]))))
    for index, row in enumerate(rows):
        print(f"  {index:>4} " + " ".join(f"{f'({v[0]},{v[1]})':<20}" for v in row))


def dump(case_dir, number, group_detail):
    case, reports = load_case(case_dir)
    ue = case[number]
    G, L, psk8 = ue["G"], ue["L"], ue["psk8"]
    alphabet = "8-PSK" if psk8 else "QPSK"
    print(f"UE {number}: G={G} L={L} {alphabet}, {len(ue['beats'])} beats")
    if ue["malformed"]:
        beats = error_report(number, G, L, psk8)
        print("malformed, error report only")
    else:
        samples = beats_to_samples(ue["beats"], G)
        result = analyse_ue(samples, G, L, psk8)
        for g in group_detail:
            if not 0 <= g < G:
                print(f"no group {g} in this UE")
                return 1
            for pol in range(2):
                print(f"\ngroup {g} pol {pol} samples h[n1][n2]")
                for n2 in range(2):
                    print("  n2=%d " % n2 + " ".join(
                        f"({samples[g][port(n1, n2, pol)][0]},{samples[g][port(n1, n2, pol)][1]})"
                        for n1 in range(8)))
                print_complex_table(f"group {g} pol {pol} X[b1][n2]", result.X[g][pol], "b1", "n2")
                print_complex_table(f"group {g} pol {pol} y[b1][b2]", result.y[g][pol], "b1", "b2")
        print("\nE[b], row b1, column b2")
        for b1 in range(32):
            print(f"  {b1:>2} " + " ".join(f"{result.E[beam_index(b1, b2)]:>10}" for b2 in range(8)))
        print("\ngroup sums, row q1, column q2")
        for q1 in range(4):
            print(f"  {q1} " + " ".join(f"{result.group_sums[4 * q1 + q2]:>11}" for q2 in range(4)))
        q1, q2 = result.group
        print(f"\nselected group q1={q1} q2={q2}")
        for l, b in enumerate(result.beams):
            print(f"  beam {l}: b={b} (b1={b // 8}, b2={b % 8}) E={result.E[b]}")
        print("\nc[s][k]")
        for s, row in enumerate(result.c):
            print(f"  s={s:<2} " + " ".join(f"{f'({v[0]},{v[1]})':<16}" for v in row))
        print("\nP[k], a[k]")
        for k, power in enumerate(result.P):
            mark = "  k*" if k == result.k_star else ""
            print(f"  k={k} P={power} a={result.amplitudes[k]}{mark}")
        print("\nsubband amplitude bit / phase index, row s, column k")
        for s in range(len(result.c)):
            print(f"  s={s:<2} " + " ".join(
                f"{result.subband_bits[s][k]}/{result.phases[s][k]}" for k in range(2 * L)))
        beats = report_beats(result, number)
    print("\nreport beats")
    expected = reports[number] if number < len(reports) else []
    for index, beat in enumerate(beats):
        tlast = 1 if index == len(beats) - 1 else 0
        print(f"  {index}: {beat:016x} tlast={tlast}")
    stored = [entry & ((1 << 64) - 1) for entry in expected]
    last = [entry >> 64 for entry in expected]
    matches = stored == beats and last == [0] * (len(beats) - 1) + [1]
    print("rpt.hex " + ("matches" if matches else "DIFFERS"))
    return 0 if matches else 1


def main():
    parser = argparse.ArgumentParser(description="Reference model of bfw_engine.")
    parser.add_argument("--dump", nargs=2, metavar=("CASE", "UE"),
                        help="print the intermediate results of one UE of a test case")
    parser.add_argument("--group", type=int, action="append", default=[],
                        help="also print samples, X and y of this group")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    args = parser.parse_args()
    if not args.dump:
        parser.error("nothing to do, give --dump CASE UE")
    case, number = args.dump
    case_dir = case if os.path.isdir(case) else os.path.join(args.cases, case)
    return dump(case_dir, int(number), args.group)


if __name__ == "__main__":
    sys.exit(main())
