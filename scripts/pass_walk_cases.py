#!/usr/bin/env python3
# Pass walk cases from the planning model

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import buffer_plan as plan_model  # noqa: E402

MEMORY = {'A': 0, 'B': 1, 'LA': 2, 'CA': 3}
PASS = {'luma vertical': 0, 'luma horizontal': 1, 'chroma vertical': 2, 'chroma horizontal': 3}

# Fields of unit_t from its most significant bit down, as in the working-buffer package
UNIT_FIELDS = (('ctu_x', 6), ('ctu_y', 6), ('ux', 1), ('uy', 1), ('x', 13), ('y', 13), ('luma_cols', 4),
               ('luma_rows', 5), ('chroma_cols', 3), ('chroma_rows', 4), ('ws', 1), ('left', 1), ('right', 1),
               ('top', 1), ('below', 1), ('ctu_below', 1), ('kept', 1), ('edge_own', 2), ('edge_left', 2),
               ('edge_deferred', 2), ('slot_own', 2), ('slot_left', 2), ('row_store', 1), ('ctu_end', 1),
               ('picture_end', 1), ('picture_first', 1))


def say(text):
    print(text, flush=True)


# Word addresses of the working-buffer package

def place(word):
    memory, store = word[0], word[1]
    if store == 'W':
        s, p, tx, ty = word[2:]
        if p == 0:
            return 96 * s + ((8 * ty + tx) >> 1), (tx + ty) & 1
        return 96 * s + 64 + ((32 * (p - 1) + 4 * ty + tx) >> 1), (tx + ty) & 1
    if store == 'E':
        e, ty = word[2:]
        return 192 + 8 * e + (ty >> 1), (ty + 1) & 1
    if store == 'T':
        t, kind = word[2], word[3]
        if kind == 'L':
            tx, ty = word[4:]
            return 216 + 17 * t + tx + 1, (tx + ty) & 1
        if kind == 'C':
            p, tx = word[4:]
            return 216 + 17 * t + 9 + 2 * (p - 1) + (tx >> 1), (tx + 1) & 1
        if kind == 'D':
            return 216 + 17 * t + 13, 0
        r = word[4]
        return 216 + 17 * t + 14 + (r >> 1) - (r & 1), r & 1
    if store == 'R':
        return word[2], None
    slot, w = word[2], word[3]
    return 241 + 5 * (slot & 1) + w, None


def address(word):
    addr, group = place(word)
    if group is not None and 'AB'[group] != word[0]:
        raise SystemExit(f'group of {word} differs from the package address map')
    return addr


# Sample positions inside each kind of word, for the unit whose walk touches it

def position(word, unit, s):
    p, x, y = s
    X, Y, _, _ = unit.frame(p)
    store = word[1]
    if store in 'WE' or (store == 'T' and word[3] in 'LC'):
        return None
    if store == 'T' and word[3] == 'D':
        return 4 * (y - (Y - 4) + 4 * (p - 1)) + x - (X - 4)
    if store == 'R' and word[0] == 'LA':
        return 32 * (((x + 8) >> 3) & 3) + 8 * (y - (Y - 4)) + (x + 8) % 8
    if store == 'R' and p == 0:
        return 96 + 8 * (((x + 8) >> 3) & 3) + (x + 8) % 8
    if store == 'R':
        chunk = (x + 4) >> 3
        return 48 * (p - 1) + 24 * (chunk & 1) + 8 * (y - (Y - 3)) + (x + 4) % 8
    r = y - Y
    if p == 0:
        return 32 * ((8 + (r + 16) // 16) & 3) + 2 * ((r + 16) % 16) + x - (X - 10)
    if x >= X - 4:
        where = 4 * (r // 16) + 2 * (p - 1) + r % 16 // 8
        return 32 * (where & 3) + 4 * (r % 8) + x - (X - 4)
    return 32 * ((13 + (r + 8) // 8) & 3) + 16 * (p - 1) + 2 * ((r + 8) % 8) + x - (X - 6)


def tile_positions(part):
    x0, y0 = min(s[1] for s in part), min(s[2] for s in part)
    return {s: 8 * (s[2] - y0) + s[1] - x0 for s in part}, (part[0][0], x0, y0)


def sample_value(s, seed, smooth=False):
    # Gentle slopes with a little noise let the filters act; noise alone keeps every decision off
    noise = random.Random(f'{seed} {s}')
    if smooth:
        return 300 + (s[1] + 2 * s[2] + 64 * s[0]) % 256 + noise.randrange(4)
    return noise.randrange(1024)


# Strength fields: four luma segments of 16 bits, and six chroma halves of 10 bits
LUMA_STRENGTHS = [16 * k for k in range(4)]
CHROMA_STRENGTHS = [10 * k for k in range(6)]


def attribute_value(origin, seed, zero_bs):
    # A word may be read as luma or chroma attributes, so bS 0 clears the strength fields of both layouts
    value = random.Random(f'{seed} attr {origin}').getrandbits(64)
    if zero_bs:
        for bit in LUMA_STRENGTHS + CHROMA_STRENGTHS:
            value &= ~(3 << bit)
    return value


def edge_records(left, seed, zero_bs):
    # Records of position 18 as the samples 64 to 95 of slot word 4, eight 24-bit chroma records from bit 640,
    # each a pair of halves and the CTU boundary bit
    bits = 0
    for k in range(8):
        record = random.Random(f'{seed} attr {("records", left.k, k)}').getrandbits(21)
        if zero_bs:
            record &= ~((3 << 0) | (3 << 10))
        bits |= record << (24 * k)
    return {64 + i: (bits >> (10 * i)) & 0x3ff for i in range(32)}


class Word:
    def __init__(self, memory, addr):
        self.memory, self.addr = memory, addr
        self.samples = {}
        self.attrs = None

    def data(self, values):
        bits = 0
        for i, v in values.items():
            bits |= v << (10 * i)
        if self.attrs is not None:
            bits |= self.attrs << 320
        return bits

    def mask(self, indices):
        return sum(1 << i for i in indices) | ((1 << 32) if self.attrs is not None else 0)


def unit_bits(unit, plan):
    u = unit
    left, right = u.left, u.right
    kept = plan.kept_in_edge_store(u)
    owners = set(plan.estore)
    fields = {
        'ctu_x': u.X // 128, 'ctu_y': u.Y // 128, 'ux': u.ux, 'uy': u.uy, 'x': u.X, 'y': u.Y,
        'luma_cols': -(-u.w // 8), 'luma_rows': u.h // 4, 'chroma_cols': -(-u.w // 16), 'chroma_rows': u.h // 8,
        'ws': u.ws, 'left': int(left is not None), 'right': int(right), 'top': int(u.Y == 0),
        'below': int(u.below), 'ctu_below': int(u.ctu_below), 'kept': int(kept),
        'edge_own': plan.estore[u.k] if u.k in owners else 0,
        'edge_left': plan.estore[left.k] if left is not None and left.k in owners else 0,
        'edge_deferred': plan.deferred_store(u) if kept else 0,
        'slot_own': plan.slot.get(u.k, 0),
        'slot_left': plan.slot.get(left.k, 0) if left is not None else 0,
        'row_store': plan.row_store(u) if u.below or u.uy == 1 else 0,
        'ctu_end': int(u.ctu_last), 'picture_end': int(u.k == len(plan.pic.units) - 1),
        'picture_first': int(u.ctu == 0),
    }
    bits = 0
    for name, width in UNIT_FIELDS:
        value = fields[name]
        assert 0 <= value < (1 << width), (name, value)
        bits = (bits << width) | value
    return bits


def export(width, height, mode, seed, out):
    say(f'pass_walk_cases: picture {width}x{height}, {mode} attributes')
    picture = plan_model.Picture(width, height)
    plan = plan_model.Plan(picture, plan_model.RECOMMENDED)
    zero_bs = mode == 'zero'
    lines_out = [f'# generated by scripts/pass_walk_cases.py from the planning model scripts/buffer_plan.py: '
                 f'picture {width}x{height}, {mode} attributes, seed {seed}']
    lines_out.append(f'N {len(picture.units)}')
    accesses = 0
    for u in picture.units:
        preload, written = {}, set()
        units_lines = []

        # Place the samples of one access in its word
        def locate(word, part):
            key = (MEMORY[word[0]], address(word))
            where = {s: position(word, u, s) for s in part}
            attrs = None
            if None in where.values():
                where, origin = tile_positions(part)
                attrs = attribute_value(origin, seed, zero_bs)
            return key, where, attrs

        horizontal = ('luma horizontal', 'chroma horizontal')
        for line in u.lines:
            events = []
            margin = int(u.Y > 0 if line[0].activity in horizontal else u.left is not None)
            for i, cell in enumerate(line):
                for offset, word, part, need in cell.reads:
                    key, where, attrs = locate(word, part)
                    target = preload.setdefault(key, Word(*key))
                    for s, index in where.items():
                        if (key, index) not in written and index not in target.samples:
                            target.samples[index] = sample_value(s, seed, not zero_bs)
                    if attrs is not None and (key, 'attrs') not in written and target.attrs is None:
                        target.attrs = attrs
                    events.append((2 * i + offset, key[0], key[1], 0, 0, 0))
                for offset, word, part, rmw in cell.writes:
                    key, where, attrs = locate(word, part)
                    target = Word(*key)
                    target.attrs = attrs
                    values = {index: sample_value(s, seed, not zero_bs) for s, index in where.items()}
                    written.update((key, index) for index in where.values())
                    if attrs is not None:
                        written.add((key, 'attrs'))
                    events.append((2 * i + offset, key[0], key[1], 1, target.mask(values), target.data(values)))
            cells = []
            vertical = line[0].activity not in horizontal
            own = [s for cell in line[margin:] for _, _, part, need in cell.reads if need is None for s in part]
            for i, cell in enumerate(line):
                # Samples of the write-back stream, (c, r) from the cell's top-left
                index = i - margin
                p = own[0][0]
                X, Y, _, _ = u.frame(p)
                x0 = X + 8 * index if vertical else min(s[1] for s in own)
                y0 = min(s[2] for s in own) if vertical else Y + 8 * index
                values, mask, extra, extra_mask = 0, 0, 0, 0
                for _, word, part, need in cell.reads:
                    for s in part if need is None else ():
                        c, r = s[1] - x0, s[2] - y0
                        assert 0 <= c < 8 and 0 <= r < 8, (u.name, cell.activity, s, x0, y0)
                        values |= sample_value(s, seed, not zero_bs) << (10 * (8 * r + c))
                        mask |= 1 << (8 * r + c)

                    # Extra reads: luma row 123 in row 0, or the corner quarter of a slot word
                    for s in part if need is not None else ():
                        at = s[1] - x0 if word[1] == 'R' else position(word, u, s) % 32
                        extra |= sample_value(s, seed, not zero_bs) << (10 * at)
                        extra_mask |= 1 << at
                cells.append((PASS[cell.activity], index, int(i == len(line) - 1), mask, values, extra_mask, extra))
            deferred = line[0].activity == 'chroma horizontal' and \
                any(word[1] == 'S' for cell in line for _, word, _, _ in cell.reads)
            if deferred:
                # The deferred strip reads the edge records of the left slot in the cycle before its first cell of rows
                slot = plan.slot[u.left.k]
                key = (MEMORY['LA' if slot < 2 else 'CA'], 241 + 5 * (slot & 1) + 4)
                events.append((2 * margin - 1, key[0], key[1], 0, 0, 0))
                records = preload.setdefault(key, Word(*key))
                for index, value in edge_records(u.left, seed, zero_bs).items():
                    records.samples.setdefault(index, value)
            events.sort()
            units_lines.append((events, cells, int(deferred)))
            accesses += len(events)

        lines_out.append(f'U {u.k} {unit_bits(u, plan):x} {len(units_lines)} {len(preload)}')
        for key, word in sorted(preload.items()):
            lines_out.append(f'P {word.memory} {word.addr} {word.mask(word.samples):x} {word.data(word.samples):x}')
        for events, cells, deferred in units_lines:
            lines_out.append(f'L {len(events)} {len(cells)} {deferred}')
            for offset, memory, addr, write, mask, data in events:
                lines_out.append(f'A {offset} {memory} {addr} {write} {mask:x} {data:x}')
            for activity, index, last, mask, values, extra_mask, extra in cells:
                lines_out.append(f'C {activity} {index} {last} {mask:x} {values:x} {extra_mask:x} {extra:x}')
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines_out) + '\n')
    say(f'pass_walk_cases: {len(picture.units)} units, {accesses} accesses written to {out}')


def main():
    parser = argparse.ArgumentParser(description='Export the pass walks of the planning model for the pass bench')
    parser.add_argument('--width', type=int, default=384)
    parser.add_argument('--height', type=int, default=384)
    parser.add_argument('--attributes', choices=('zero', 'random'), default='zero',
                        help='zero: bS 0 everywhere, so every write-back equals its read; random: real attributes')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    export(args.width, args.height, args.attributes, args.seed, args.out)


if __name__ == '__main__':
    main()
