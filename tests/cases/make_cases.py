#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Writes the directed and tile case files
# ----------------------------------------------------------------------

import argparse
import difflib
import itertools
import os
import random
import sys

# ======================================================================
# Code and decoder reference
# ======================================================================

LRP_COUNT = 5
PATTERNS  = 1 << LRP_COUNT
MASK64    = (1 << 64) - 1
GOLDEN    = 0x9E3779B97F4A7C15

DATA_POSITION = [j for j in range(3, 128) if j & (j - 1)]
SYMBOL_OF     = {position: i // 10 for i, position in enumerate(DATA_POSITION)}

# Stamps as bypass, BETA, T1, T2, T3, LIMIT
DEFAULT_STAMP = (0, 12, 3, 6, 10, 10)
COVER_STAMP   = (0, 0, 1, 4, 7, 12)


def checks_of(bits):
    syndrome = 0
    parity = 0
    for j in range(128):
        if bits[j]:
            syndrome ^= j
            parity ^= 1
    return syndrome, parity


class Chase:
    def __init__(self, bits, mags, lrp=None):
        syndrome, parity = checks_of(bits)
        if lrp is None:
            lrp = sorted(range(128), key=lambda j: (mags[j], j))[:LRP_COUNT]
        self.lrp = lrp

        # Candidates as position masks
        self.flips = []
        self.valid = []
        self.metric = []
        self.errors = set()
        for k in range(PATTERNS):
            flips = 0
            syndrome_k = syndrome
            parity_k = parity
            for i in range(LRP_COUNT):
                if k >> i & 1:
                    flips |= 1 << lrp[i]
                    syndrome_k ^= lrp[i]
                    parity_k ^= 1
            valid = True
            if parity_k:
                flips ^= 1 << syndrome_k
                self.errors.add(syndrome_k)
            elif syndrome_k != 0:
                valid = False
            metric = 127
            if valid:
                metric = min(127, sum(mags[j] for j in positions_of(flips)))
            self.flips.append(flips)
            self.valid.append(valid)
            self.metric.append(metric)

        lowest = min(self.metric[k] for k in range(PATTERNS) if self.valid[k])
        self.best = min(k for k in range(PATTERNS) if self.valid[k] and self.metric[k] == lowest)
        self.best_metric = lowest

        # Nearest competitor of every position that has one
        self.nearest = {}
        for k in range(PATTERNS):
            if self.valid[k]:
                gap = self.metric[k] - lowest
                for j in positions_of(self.flips[k] ^ self.flips[self.best]):
                    if gap < self.nearest.get(j, 128):
                        self.nearest[j] = gap

    def extrinsic(self, j, beta):
        return min(15, self.nearest[j]) if j in self.nearest else beta

    def reliability(self, symbol, stamp):
        _, beta, t1, t2, t3, _ = stamp
        lowest = min(self.extrinsic(DATA_POSITION[10 * symbol + b], beta) for b in range(10))
        return (lowest >= t1) + (lowest >= t2) + (lowest >= t3)

    # Every data position is a least-reliable position or an error position
    def covered(self, symbol):
        events = set(self.lrp) | self.errors
        return all(DATA_POSITION[10 * symbol + b] in events for b in range(10))

    # What leaves the tile: reliabilities, best metric, best decoder and
    # the uncorrectable flag. Decoder q holds patterns 2q and 2q + 1.
    def outcome(self, stamp):
        return ([self.reliability(t, stamp) for t in range(12)], self.best_metric,
                self.best >> 1, self.best_metric > stamp[5])


def positions_of(mask):
    positions = []
    while mask:
        low = mask & -mask
        positions.append(low.bit_length() - 1)
        mask ^= low
    return positions


# Error slots of the tile: five least-reliable positions, then the error
# position of each of the 16 decoders. Decoder q takes r0 into its pattern
# when that gives it odd parity, so its error position is always defined.
def error_slots(bits, mags):
    syndrome, parity = checks_of(bits)
    lrp = sorted(range(128), key=lambda j: (mags[j], j))[:LRP_COUNT]
    errors = []
    for q in range(PATTERNS // 2):
        taken = [i for i in range(1, LRP_COUNT) if q >> (i - 1) & 1]
        if not (parity ^ (bin(q).count('1') & 1)):
            taken.append(0)
        error = syndrome
        for i in taken:
            error ^= lrp[i]
        errors.append(error)
    slots = lrp + errors
    distinct = [True] * LRP_COUNT
    for a in range(len(errors)):
        distinct.append(errors[a] not in lrp and errors[a] not in errors[:a])
    return slots, distinct


# ======================================================================
# Bench random source and recipes
# ======================================================================

class BenchRandom:
    def __init__(self, seed):
        self.state = (seed ^ GOLDEN) & MASK64
        self.next()

    def next(self):
        self.state = (self.state + GOLDEN) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        z ^= z >> 31
        return z & 0xFFFFFFFF

    def range(self, low, high):
        return low + self.next() % (high - low + 1)

    def bits128(self):
        words = [self.next() for _ in range(4)]
        return (words[0] << 96) | (words[1] << 64) | (words[2] << 32) | words[3]


def encode(data):
    bits = [0] * 128
    for i in range(120):
        bits[DATA_POSITION[i]] = data >> i & 1
    syndrome, _ = checks_of(bits)
    for b in range(7):
        bits[1 << b] = syndrome >> b & 1
    bits[0] = sum(bits[1:]) & 1
    return bits


class Recipe:
    def __init__(self, seed, base, positions, magnitudes, checked=True):
        self.seed = seed
        self.base = base
        self.positions = list(positions)
        self.magnitudes = list(magnitudes)
        self.checked = checked

    def codeword(self):
        rng = BenchRandom(self.seed)
        drawn = rng.bits128()
        bits = encode(0 if self.seed == 0 else drawn & ((1 << 120) - 1))
        mags = []
        for _ in range(128):
            if self.base == 8:
                mags.append(rng.range(0, 7))
            elif self.base == 9:
                mags.append(rng.range(3, 7))
            else:
                mags.append(self.base)
        for position, magnitude in zip(self.positions, self.magnitudes):
            if not position & 0x80:
                bits[position & 0x7F] ^= 1
            mags[position & 0x7F] = magnitude
        return bits, mags

    def best_metric(self):
        return Chase(*self.codeword()).best_metric

    def line(self):
        count = len(self.positions)
        positions = ''.join('%02X' % p for p in self.positions + [0] * (6 - count))
        magnitudes = ''.join('%X' % m for m in self.magnitudes + [0] * (6 - count))
        metric = '%02X' % self.best_metric() if self.checked else 'FF'
        return '%08X_%X_%X_%s_%s_%s' % (self.seed, self.base, count, positions, magnitudes, metric)


def parse(text, checked=True):
    seed, base, count, positions, magnitudes = text.split('_')[:5]
    count = int(count, 16)
    return Recipe(int(seed, 16), int(base, 16),
                  [int(positions[2 * i:2 * i + 2], 16) for i in range(count)],
                  [int(magnitudes[i], 16) for i in range(count)], checked)


# ======================================================================
# Searches
# ======================================================================

def span(vectors):
    space = {0}
    for v in vectors:
        space |= {x ^ v for x in space}
    return space


# Three flips a, b and c that span, with positions 0 and 1, a coset
# reaching every data position of the symbol from its first position d0
# outside {0, 1, a, b, c}
def coset_solutions():
    symbols = [[DATA_POSITION[10 * t + b] for b in range(10)] for t in range(12)]
    solutions = {t: [] for t in range(12)}
    for a, b, c in itertools.combinations(range(2, 128), 3):
        space = span([1, a, b, c])
        if len(space) != 16:
            continue
        for t, positions in enumerate(symbols):
            rest = [d for d in positions if d not in (0, 1, a, b, c)]
            first = rest[0]
            if all((d ^ first) in space for d in rest):
                solutions[t].append((a, b, c, first))
    return solutions


# A fourth flip q moves the coset over the symbol. Of the cases that
# cover it, decode and give it a reliability above 0, pick greedily until
# every reachable error slot inside the symbol is exercised.
def covered_symbol_cases():
    solutions = coset_solutions()
    picked = {}
    for t in range(12):
        cases = []
        for a, b, c, first in solutions[t]:
            q = first ^ a ^ b ^ c
            if q in (0, 1, a, b, c):
                continue
            for low in itertools.permutations((1, 1, 2)):
                items = [(a, low[0]), (b, low[1]), (c, low[2]), (q, 7)]
                bits = [0] * 128
                mags = [7] * 128
                for position, magnitude in items:
                    bits[position] ^= 1
                    mags[position] = magnitude
                chase = Chase(bits, mags)
                if chase.best_metric > COVER_STAMP[5]:
                    continue
                if not chase.covered(t) or chase.reliability(t, COVER_STAMP) == 0:
                    continue
                slots, distinct = error_slots(bits, mags)
                inside = frozenset(x for x in range(len(slots)) if distinct[x] and SYMBOL_OF.get(slots[x]) == t)
                cases.append((inside, items))
        needed = set().union(*[case[0] for case in cases]) if cases else set()
        picked[t] = []
        while needed:
            best = max(cases, key=lambda case: len(case[0] & needed))
            picked[t].append(best[1])
            needed -= best[0]
    return picked


# A mutant of the least-reliable search that inverts the taken flag of
# position 95 for r4 must change what leaves the tile, at the default
# stamp and at the cover stamp. Kind r4 puts 95 fifth with four positions
# at magnitude 0 and flips 95. Kind r0 puts 95 first at magnitude 0, four
# positions at 1, and flips the highest of them. Each kind also flips one
# more position x of magnitude 3 to 5 and stops at its second hit. The
# draws follow Python's random module with seed 4, and the first hit of
# each kind is kept.
def position_95_cases():
    generator = random.Random(4)
    pool = [j for j in range(1, 128) if j != 95]
    picked = []
    for kind in ('r4', 'r0'):
        hits = []
        for _ in range(20000):
            others = generator.sample(pool, 5)
            bits = [0] * 128
            mags = [7] * 128
            if kind == 'r4':
                for position in others[:4]:
                    mags[position] = 0
                mags[95] = 1
                flipped = [95, others[4]]
            else:
                mags[95] = 0
                for position in others[:4]:
                    mags[position] = 1
                flipped = [max(others[:4]), others[4]]
            mags[others[4]] = generator.randint(3, 5)
            for position in flipped:
                bits[position] ^= 1

            chase = Chase(bits, mags)
            first = chase.lrp[:4]
            rest = [j for j in range(128) if (j in first) == (j == 95)]
            mutant = Chase(bits, mags, first + [min(rest, key=lambda j: (mags[j], j))])
            if kind == 'r4' and chase.lrp[4] != 95:
                continue
            if any(chase.best_metric > stamp[5] or chase.outcome(stamp) == mutant.outcome(stamp)
                   for stamp in (DEFAULT_STAMP, COVER_STAMP)):
                continue
            listed = [j if bits[j] else j | 0x80 for j in chase.lrp + [others[4]]]
            hits.append((listed, [mags[j & 0x7F] for j in listed]))
            if len(hits) == 2:
                break
        picked.append(hits[0])
    return picked


# ======================================================================
# Directed cases
# ======================================================================

FILE_RULE = '// ' + '-' * 70
WRITTEN   = '// Written by make_cases.py in this folder. Edit the script, not this file.'

DIRECTED_HEADER = '''\
{rule}
// directed_codewords.hex    Directed error patterns around valid codewords
{rule}
{written}
//
// One codeword per line, 30 hex digits:
//   seed(8) base(1) count(1) positions(6 x 2) magnitudes(6 x 1) metric(2)
// seed 0 gives all-zero data. base is the magnitude of the positions not
// listed, 8 for random 0..7 and 9 for random 3..7. A listed position is
// flipped unless bit 7 of its byte is set. metric is the expected best
// metric (FF unchecked).'''

# Comment blocks and recipes. A recipe that ends in _FF is written with
# its metric unchecked.
DIRECTED = '''\
// Clean codewords
00000001_9_0_000000000000_000000
00000000_7_0_000000000000_000000
00000000_0_0_000000000000_000000
00000002_4_0_000000000000_000000

// All-zero magnitudes with errors
00000003_0_1_4D0000000000_000000
00000004_0_2_056400000000_000000

// One error, at the overall parity bit, a Hamming parity bit and the last data bit
00000005_9_1_000000000000_700000
00000006_9_1_400000000000_200000
00000007_9_1_7F0000000000_500000

// Equal magnitudes
00000008_4_1_320000000000_400000

// Two errors against a limit of 9: best metric below, at and above
00000009_7_2_142100000000_440000
0000000A_7_2_142100000000_450000
0000000B_7_2_142100000000_550000

// Two errors against a limit of 13: at and above
0000000C_7_2_0A5A00000000_670000
0000000D_7_2_0A5A00000000_770000

// Two errors hidden in equal magnitudes, every candidate ties
0000000E_7_2_3C4600000000_770000

// Three and four errors on the least reliable positions
0000000F_7_3_0A285A000000_112000
00000010_7_4_0B162C580000_111100
00000011_2_4_0B162C580000_333300_FF

// Random magnitudes with two errors
00000012_8_2_116200000000_310000_FF
00000013_8_2_000100000000_000000_FF'''


# ======================================================================
# Tile cases
# ======================================================================

TILE_HEADER = '''\
{rule}
// tile_codewords.hex    Codewords that every tile decodes
{rule}
{written}
//
// Same line format as directed_codewords.hex. The bench sends this list
// eight times, each time one codeword later, so that every case meets
// every tile.'''

COVER_COMMENT = '''\
// Covered symbols. Every data position of the symbol is a least-reliable
// position or the error position of a candidate, so BETA never enters its
// minimum, while it does in both neighbours. Three flips of low magnitude
// and the ties at positions 0 and 1 span a coset that a fourth flip moves
// over the symbol. Where two lines cover one symbol, they put different
// candidates' error slots into it. Symbol 0 takes four flips that span
// positions 1 to 15, and symbol 4 five unflipped least-reliable positions
// whose differences span 0 to 15.'''

# The coset search finds no case for symbols 0 and 4, so their lines are
# given as data.
COVER_KEPT = {
    0: '00000031_7_4_0305090E0000_111100',
    4: '00000035_7_6_AFAEADABA734_111117',
}
COVER_FIRST_SEED = 0x50

# This line is aimed at a mutant in which decoder 13 ignores r0 when it
# tests whether it flips the error slot of decoder 11. Such a mutant needs
# a model of the decoder array, which this reference does not have, so
# the line is given as data.
CANDIDATE_11_COMMENT = '''\
// Flips at r1, r2 and r4 with odd parity: the error position of candidate
// 11 is r0, so an error slot repeats r0 and candidate 13 flips it
00000041_7_5_995E0ABA2900_001130'''

POSITION_95_COMMENT = '''\
// Position 95 among the least-reliable positions: fifth, first, and
// among the first four with every other position at magnitude 7'''
POSITION_95_SEEDS = (0x42, 0x43)

# Position 95 among the first four, given as data
POSITION_95_KEPT = '''\
00000061_7_4_DF0A25C20000_011200
00000063_7_4_5F8A25C20000_311200'''


# ======================================================================
# File text
# ======================================================================

def render_block(block):
    lines = []
    for text in block.splitlines():
        if text.startswith('//') or not text:
            lines.append(text)
        else:
            lines.append(parse(text, checked=not text.endswith('_FF')).line())
    return lines


def directed_text():
    header = DIRECTED_HEADER.format(rule=FILE_RULE, written=WRITTEN)
    return '\n'.join([header, ''] + render_block(DIRECTED)) + '\n'


def tile_text():
    header = TILE_HEADER.format(rule=FILE_RULE, written=WRITTEN)
    cover = COVER_COMMENT.splitlines()
    seed = COVER_FIRST_SEED
    picked = covered_symbol_cases()
    for t in range(12):
        if t in COVER_KEPT:
            cover.append(parse(COVER_KEPT[t]).line())
            continue
        for items in picked[t]:
            recipe = Recipe(seed, 7, [p for p, _ in items], [m for _, m in items])
            cover.append(recipe.line())
            seed += 1
    lines = [header, ''] + cover + [''] + render_block(CANDIDATE_11_COMMENT) + ['']
    lines += POSITION_95_COMMENT.splitlines()
    for found_seed, (positions, magnitudes) in zip(POSITION_95_SEEDS, position_95_cases()):
        lines.append(Recipe(found_seed, 7, positions, magnitudes).line())
    lines += render_block(POSITION_95_KEPT)
    return '\n'.join(lines) + '\n'


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description='Write or check the case files.')
    parser.add_argument('--check', action='store_true',
                        help='compare with the files instead of writing them')
    parser.add_argument('--folder', default=os.path.dirname(os.path.abspath(__file__)),
                        help='folder of the case files (default: this folder)')
    options = parser.parse_args()

    files = {
        'directed_codewords.hex': directed_text(),
        'tile_codewords.hex':     tile_text(),
    }

    if not options.check:
        for name, text in files.items():
            with open(os.path.join(options.folder, name), 'w') as handle:
                handle.write(text)
        return 0

    differ = 0
    for name, text in files.items():
        path = os.path.join(options.folder, name)
        try:
            with open(path) as handle:
                present = handle.read()
        except OSError as error:
            print('%s: %s' % (name, error))
            differ += 1
            continue
        if present != text:
            sys.stdout.writelines(difflib.unified_diff(
                present.splitlines(True), text.splitlines(True), path, 'generated'))
            differ += 1
    print('%d of %d case files differ' % (differ, len(files)))
    return 1 if differ else 0


if __name__ == '__main__':
    sys.exit(main())
