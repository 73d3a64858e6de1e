#!/usr/bin/env python3
# ==========================================================================
# gen_test_mode_fir.py : FIR program and vectors for the test_mode bench
# ==========================================================================

import os
import random

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "test_mode", "fir16.hex")

MAGIC = 0x7E5701DE
SEED = 16
TAPS = 16
SAMPLES = 160
OWN_CONFIG = 5
FIR_CONFIG = 21

# ------------------------------------------------------------------------
# Encodings of the specification
# ------------------------------------------------------------------------

MADD = 18
SELECT_ZERO = 5
NORTH, SOUTH, WEST, EAST = "N", "S", "W", "E"
OPPOSITE = {NORTH: SOUTH, SOUTH: NORTH, WEST: EAST, EAST: WEST}


def local_select(cluster, direction):
    """Select code 0 N, 1 S, 2 A-ward, 3 B-ward; clusters 2 and 3 are mirrored."""
    if direction == NORTH:
        return 0
    if direction == SOUTH:
        return 1
    a_side = WEST if cluster < 2 else EAST
    return 2 if direction == a_side else 3


def word_index(row, column):
    """PE word of the configuration for the PE at an array row and column."""
    cluster = column // 2
    offset = column % 2
    local = offset if cluster < 2 else 1 - offset
    return 4 * cluster + 2 * row + local


def context(column, a, b, out, forward, on_fire, preload, shift):
    cluster = column // 2
    word = MADD
    word |= local_select(cluster, a) << 5
    word |= (SELECT_ZERO if b is None else local_select(cluster, b)) << 8
    for direction in out:
        word |= 1 << (11 + local_select(cluster, direction))
    for direction in forward:
        word |= 1 << (16 + local_select(cluster, direction))
    word |= on_fire << 20
    word |= preload << 25
    word |= shift << 28
    return word


def settings(kind, last, in_row=0, out_row=0):
    return kind | last << 1 | in_row << 7 | out_row << 8


# ------------------------------------------------------------------------
# 16-tap FIR on the 2 x 8 mesh
# ------------------------------------------------------------------------

# Column k takes the sample from the west on its entry row (row 0 in even
# columns) and holds taps 2k and 2k + 1. Tap 2k + 1 sits on the entry row,
# copies the sample to the other row as it arrives and adds its product to
# the sum of tap 2k. Tap 2k passes the sample east when it fires and adds
# its product to the sum from the west. Every tap but the first starts
# with a preloaded zero sum, one sample of delay each, so the last tap
# gives y[n] = sum over k of h[k] x[n - 15 + k].
def fir_program(shifts):
    words = [0] * TAPS
    positions = [None] * TAPS
    for column in range(TAPS // 2):
        entry = 0 if column % 2 == 0 else 1
        other = 1 - entry
        toward_other = SOUTH if entry == 0 else NORTH
        toward_entry = OPPOSITE[toward_other]
        first, second = 2 * column, 2 * column + 1

        words[word_index(entry, column)] = context(
            column, a=WEST, b=toward_other, out=[EAST], forward=[toward_other],
            on_fire=0, preload=1, shift=shifts[second])
        positions[second] = (entry, column)

        words[word_index(other, column)] = context(
            column, a=toward_entry, b=None if column == 0 else WEST, out=[toward_entry],
            forward=[] if column == TAPS // 2 - 1 else [EAST],
            on_fire=1, preload=0 if column == 0 else 1, shift=shifts[first])
        positions[first] = (other, column)
    return words, positions


def convolution(samples, taps, shifts):
    """y[n] = sum over k of wrap16((h[k] x[n - 15 + k]) >> s[k]), with x before 0 zero."""
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    outputs = []
    for n in range(len(samples)):
        total = 0
        for k in range(TAPS):
            lag = TAPS - 1 - k
            if n >= lag:
                total += ((signed(samples[n - lag]) * signed(taps[k])) >> shifts[k]) & 0xFFFF
        outputs.append(total & 0xFFFF)
    return outputs


# ------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------

def main():
    generator = random.Random(SEED)
    taps = [value & 0xFFFF for value in generator.sample(
        [v for v in range(-700, 701) if abs(v) > 20], TAPS)]
    shifts = [generator.randint(0, 3) for _ in range(TAPS)]
    samples = [generator.randint(-3000, 3000) & 0xFFFF for _ in range(SAMPLES)]
    expected = convolution(samples, taps, shifts)

    contexts, positions = fir_program(shifts)
    own = [0] * TAPS
    for k, (row, column) in enumerate(positions):
        own[word_index(row, column)] = taps[k]

    image = []
    own_words = [settings(kind=1, last=1)] + own
    fir_words = [settings(kind=0, last=1, in_row=0, out_row=1)] + contexts
    for number, words in ((OWN_CONFIG, own_words), (FIR_CONFIG, fir_words)):
        for offset, word in enumerate(words):
            image.append((0x1000 + 32 * number + offset, word))

    header = [MAGIC, OWN_CONFIG, FIR_CONFIG, len(image), SAMPLES]
    lines = [
        "// Generated by model/gen_test_mode_fir.py; do not edit.",
        "// 16-tap FIR with distinct taps for tb/inola_cgra_test_mode_tb.sv: a header, the",
        "// context SRAM image as address and word, the samples, then the outputs of the",
        "// direct convolution.",
        "// taps   " + " ".join(f"{value:04x}" for value in taps),
        "// shifts " + " ".join(str(value) for value in shifts),
    ]
    lines += [f"{value:08x}" for value in header]
    for address, word in image:
        lines += [f"{address:08x}", f"{word:08x}"]
    lines += [f"{value:08x}" for value in samples]
    lines += [f"{value:08x}" for value in expected]

    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
