#!/usr/bin/env python3
# Static interpolation check

import argparse
import sys
import time
from fractions import Fraction
from math import floor, isqrt

from dpd_model import ENTRIES, FULL_SCALE, entry_fields, pack_entry, round_output, saturate, static_term

SLOPE_002 = 328
EXTREMES = (32767, -32768, 1, -1)


def truncated_static_term(entry, i, q, frac):
    gain_i, gain_q, slope_i, slope_q = entry_fields(entry)

    # Drop the low 8 bits of frac * x, as a 16-bit product register would
    frac_i = (frac * i) >> 8
    frac_q = (frac * q) >> 8

    term_i = ((gain_i * i - gain_q * q) << 8) + ((slope_i * frac_i - slope_q * frac_q) << 8)
    term_q = ((gain_i * q + gain_q * i) << 8) + ((slope_i * frac_q + slope_q * frac_i) << 8)
    return term_i, term_q


def scramble(value):
    value = (value * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & ((1 << 64) - 1)
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
    return value ^ (value >> 32)


def field(seed):
    return (scramble(seed) & 0xFFFF) - 32768


def tables():
    # Build each table as 128 entries of gain I, gain Q, slope I, slope Q
    flat = [pack_entry([16384, 0, SLOPE_002, 0])] * ENTRIES
    random = [pack_entry([field(4 * index + part) for part in range(4)]) for index in range(ENTRIES)]
    extreme = [pack_entry([EXTREMES[(index >> (2 * part)) & 3] for part in range(4)]) for index in range(ENTRIES)]
    smooth = []
    for index in range(ENTRIES):
        gain_i = 13107 + (index * index * 2359) // (ENTRIES * ENTRIES)
        gain_q = (index * index * 1966) // (ENTRIES * ENTRIES)
        smooth.append(pack_entry([gain_i, gain_q, (2 * index + 1) * 2359 // (ENTRIES * ENTRIES),
                                  (2 * index + 1) * 1966 // (ENTRIES * ENTRIES)]))
    return [("gain 1.0, slope 0.02", flat), ("random fields", random),
            ("extreme fields", extreme), ("smooth gain and phase", smooth)]


def samples_of(m):
    if m == 0:
        return [(0, 0)]

    # Take both axes and one point off them, all of magnitude m
    points = [(m, 0), (0, -m)]
    i = (scramble(m) % (2 * m + 1)) - m
    rest = m * m - i * i
    q = isqrt(rest)
    if q * q < rest:
        q += 1
    if isqrt(i * i + q * q) == m:
        points.append((i, -q if scramble(m + 1) & 1 else q))

    # Add samples beyond full scale, which clip to the same magnitude
    if m == FULL_SCALE:
        points += [(-32768, -32768), (-32768, 0), (32767, 32767), (-32768, 32767)]
    return points


def direct_output(value):
    return saturate(floor(value * 32768 + Fraction(1, 2)), 16)


def check(name, table, term_form):
    term_differences = 0
    output_differences = 0
    checked = 0
    first = None

    for m in range(FULL_SCALE + 1):
        index = m >> 8
        frac = m & 0xFF
        gain_i, gain_q, slope_i, slope_q = entry_fields(table[index])

        # Form G(m) exactly, in Q2.14 units
        g_i = Fraction(gain_i) + Fraction(slope_i * frac, 256)
        g_q = Fraction(gain_q) + Fraction(slope_q * frac, 256)

        for i, q in samples_of(m):
            # Multiply G(m) by x(n) exactly, as a fraction of full scale
            exact_i = (g_i * i - g_q * q) / (1 << 29)
            exact_q = (g_i * q + g_q * i) / (1 << 29)

            # Compare the distributed form and its single rounding
            term_i, term_q = term_form(table[index], i, q, frac)
            checked += 1
            if Fraction(term_i, 1 << 37) != exact_i or Fraction(term_q, 1 << 37) != exact_q:
                term_differences += 1
            got = (round_output(term_i), round_output(term_q))
            want = (direct_output(exact_i), direct_output(exact_q))
            if got != want:
                output_differences += 1
                if first is None:
                    first = (m, i, q, got, want)

    print(f"check_interpolation: {name:24s} {checked:6d} samples, "
          f"{term_differences:6d} terms differ, {output_differences:5d} outputs differ", flush=True)
    if first:
        m, i, q, got, want = first
        print(f"check_interpolation:   first at m={m}, x = ({i}, {q}): output {got}, G(m)x rounds to {want}")
    return term_differences + output_differences


def main():
    parser = argparse.ArgumentParser(description="Compare the distributed static term with G(m) x(n) computed exactly.")
    parser.add_argument("--truncate-frac-x", action="store_true",
                        help="check a wrong variant that keeps frac * x at 16 bits, which must fail")
    args = parser.parse_args()
    term_form = truncated_static_term if args.truncate_frac_x else static_term
    started = time.monotonic()

    # Show the known example first
    example = pack_entry([16384, 0, SLOPE_002, 0])
    exact = (Fraction(16384) + Fraction(SLOPE_002 * 57, 256)) * 4153 / (1 << 29)
    print(f"check_interpolation: gain 1.0, slope 0.02, x = 4153: G(m)x rounds to {direct_output(exact)}, "
          f"the form under test gives {round_output(term_form(example, 4153, 0, 57)[0])}", flush=True)

    # Sweep every magnitude over each table
    differences = 0
    for name, table in tables():
        differences += check(name, table, term_form)

    elapsed = time.monotonic() - started
    variant = "frac * x truncated to 16 bits" if args.truncate_frac_x else "model"
    if differences:
        print(f"check_interpolation: FAIL ({variant}), {differences} differences, {elapsed:.1f} s")
        return 1
    print(f"check_interpolation: PASS ({variant}), every magnitude 0 to {FULL_SCALE} agrees, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
