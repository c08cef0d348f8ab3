#!/usr/bin/env python3
# Write-back streams and packed words for the packing benches

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import buffer_plan as plan_model  # noqa: E402

PASSES = {'luma vertical': 0, 'luma horizontal': 1, 'chroma vertical': 2, 'chroma horizontal': 3}
ROW_BASE, ROW_WORDS, SLOT_BASE, SLOT_WORDS = 216, 17, 241, 5


def value(p, x, y):
    # Sample value of the stream, fixed for each sample so that every copy agrees
    h = (p * 0x9E3779B1 + x * 0x85EBCA77 + y * 0xC2B2AE3D + 0x27D4EB2F) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    return h & 0x3FF


def junk(*key):
    # Value for a place of a cell that holds no sample of the walk
    return value(7, hash(key) & 0xFFFF, 99991) ^ 0x155


def attrs(k, tag):
    h = 0
    for part in (k,) + tag:
        h = (h * 1000003 + part + 17) & ((1 << 128) - 1)
    return (h * 0x9E3779B97F4A7C15F39CC0605CEDC835) & ((1 << 128) - 1)


def row_packed(t, r):
    return r & 1, ROW_BASE + ROW_WORDS * t + 14 + (r >> 1) - (r & 1)


class Word:
    def __init__(self, bits):
        self.bits, self.data, self.mask = bits, 0, 0

    def put(self, bit, width, data):
        self.data |= (data & ((1 << width) - 1)) << bit
        self.mask |= ((1 << width) - 1) << bit

    def text(self):
        digits = self.bits // 4
        return f'{self.data:0{digits}x} {self.mask:0{digits}x}'


def unit_fields(plan, u):
    pic = plan.pic
    row_store = 0
    if u.below:
        row_store = plan.tstore[u.k]
    elif u.uy == 1 and u.up is not None and u.up.k in plan.tstore:
        row_store = plan.tstore[u.up.k]
    slot_own = plan.slot.get(u.k, 0)
    slot_left = plan.slot.get(u.left.k, 0) if u.left else 0
    edge_own = plan.estore.get(u.k, 0)
    edge_left = plan.estore.get(u.left.k, 0) if u.left else 0
    kept = plan.kept_in_edge_store(u)
    fields = [u.k, u.X // 128, u.Y // 128, u.ux, u.uy, u.X, u.Y, -(-u.w // 8), u.h // 4, -(-u.w // 16), u.h // 8,
              u.ws, int(u.left is not None), int(u.right), int(u.Y == 0), int(u.below), int(u.ctu_below),
              int(kept), edge_own, edge_left, edge_own if kept and u.ux == 1 else edge_left, slot_own, slot_left,
              row_store, int(u.ctu_last), int(u.k == len(pic.units) - 1), int(u.ctu == 0)]
    return ' '.join(str(f) for f in fields)


def cell_tag(u, cell, line, position):
    p = next(iter(cell.samples()))[0] if cell.samples() else 0
    X, Y, _, _ = u.frame(p)
    xs = [s[1] for s in cell.samples()]
    ys = [s[2] for s in cell.samples()]
    x0, y0 = min(xs), min(ys)
    activity = cell.activity
    deferred = 0
    if activity == 'luma vertical':
        tag_line, index = (y0 - Y) // 8, (x0 - X) // 8
    elif activity == 'chroma vertical':
        tag_line, index = (y0 - Y) // 4, (x0 - X) // 8
        # the left margin cell spans columns -8 to -1, its samples in columns 4 to 7
        if x0 < X:
            x0 = X - 8
    else:
        tag_line = (x0 - X) // 8
        deferred = int(activity == 'chroma horizontal' and x0 == X - 4)
        index = -1 if y0 < Y else (y0 - Y) // 8
        # a first cell spans rows -8 to -1, a single tile of it in rows 4 to 7
        if y0 < Y:
            y0 = Y - 8
    return p, x0, y0, (PASSES[activity], max(p - 1, 0), tag_line, index, int(position == len(line) - 1), deferred)


def extra_word(plan, u, cell, p, x0):
    word = Word(320)
    for _, read_word, part, need in cell.reads:
        if need != 'S':
            continue
        if read_word[1] == 'R':
            # luma row 123 of the columns of a top unit's first luma cell, in row 0
            for c in range(8):
                word.put(10 * c, 10, value(0, x0 + c, u.Y - 5))
        else:
            # the left neighbour's SAO-column quarter that holds the corner
            left = u.left
            if p == 1:
                for r in range(16):
                    for c in range(2):
                        word.put(10 * (2 * r + c), 10, value(0, left.X + 54 + c, left.Y + 48 + r))
            else:
                for q in (1, 2):
                    for r in range(8):
                        for c in range(2):
                            word.put(10 * (16 * (q - 1) + 2 * r + c), 10,
                                     value(q, left.X // 2 + 26 + c, left.Y // 2 + 24 + r))
    return word.data


def expected_words(plan, u, record_attrs):
    words = {}

    def place(key, bits):
        if key not in words:
            words[key] = Word(bits)
        return words[key]

    for key, samples in plan.pack.items():
        if key[0] != u.k:
            continue
        _, word, position = key
        for p, x, y in samples:
            X, Y, _, _ = u.frame(p)
            c, r = x - X, y - Y
            v = value(p, x, y)
            if word[1] == 'T' and word[3] == 'R':
                n = c + 10 if p == 0 else 38 * (p - 1) + c + 6
                number = n // 32 if p == 0 else n // 32 + 3
                group, addr = row_packed(word[2], number)
                place(('W', group, addr), 320).put(10 * (n % 32), 10, v)
            elif word[1] == 'T' and word[3] == 'D':
                place(('W', 0, ROW_BASE + ROW_WORDS * word[2] + 13), 320).put(
                    10 * (4 * (r - 28 + 4 * (p - 1)) + c + 4), 10, v)
            elif word[1] == 'S':
                if position < 8:
                    i = 4 * (r % 8) + c - 28
                elif position < 13:
                    i = 2 * ((r + 16) % 16) + c - 54
                else:
                    i = 16 * (p - 1) + 2 * ((r + 8) % 8) + c - 26
                place(('S', word[2], position), 320).put(10 * i, 10, v)
            elif word[1] == 'R' and p == 0 and word[0] == 'LA':
                place(('R', 0, word[2]), 1280).put(
                    320 * (((x + 8) // 8) % 4) + 10 * (8 * (y % 128 - 124) + (x + 8) % 8), 10, v)
            elif word[1] == 'R' and p == 0:
                place(('R', 1, word[2]), 1280).put(960 + 80 * (((x + 8) // 8) % 4) + 10 * ((x + 8) % 8), 10, v)
            elif word[1] == 'R':
                place(('R', 1, word[2]), 1280).put(
                    480 * (p - 1) + 240 * (((x + 4) // 8) % 2) + 10 * (8 * (y % 64 - 61) + (x + 4) % 8), 10, v)
            else:
                raise SystemExit(f'writeback cases: FAIL, no layout for {word}')
    # Records of the horizontal chroma edges in columns 28 to 31, from the cells of tile column 3: the H1 pair
    # and the CTU boundary bit, 24 bits apart
    if u.right:
        for (plane, ty), record in record_attrs.items():
            if ty % 2 == 0:
                place(('S', plan.slot[u.k], 18), 320).put(24 * (4 * plane + ty // 2), 21,
                                                          ((record >> 40) & 0xFFFFF) | (((record >> 60) & 1) << 20))
    return words


def write_case(width, height, path):
    picture = plan_model.Picture(width, height)
    plan = plan_model.Plan(picture, plan_model.RECOMMENDED)
    if plan.static:
        raise SystemExit(f'writeback cases: FAIL, the planning model reports {len(plan.static)} static violations')
    counts = {'cells': 0, 'W': 0, 'S': 0, 'R': 0}
    with open(path, 'w') as out:
        for u in picture.units:
            out.write(f'U {unit_fields(plan, u)}\n')
            stream, record_attrs = [], {}
            for line in u.lines:
                cells = []
                for position, cell in enumerate(line):
                    p, x0, y0, tag = cell_tag(u, cell, line, position)
                    samples = 0
                    real = cell.samples()
                    for r in range(8):
                        for c in range(8):
                            s = (p, x0 + c, y0 + r)
                            v = value(*s) if s in real else junk(u.k, tag, c, r)
                            samples |= v << (10 * (8 * r + c))
                    extra = extra_word(plan, u, cell, p, x0)
                    attr = attrs(u.k, tag)
                    if tag[0] == 2 and tag[3] == 3:
                        record_attrs[tag[1], tag[2]] = attr
                    cells.append(f'C {" ".join(str(t) for t in tag)} {samples:0160x} {extra:080x} {attr:032x}\n')
                stream.append(cells)
            words = expected_words(plan, u, record_attrs)
            for key, word in sorted(words.items()):
                counts[key[0]] += 1
                out.write(f'E {key[0]} {key[1]} {key[2]} {word.text()}\n')
            for cells in stream:
                out.write(f'L {len(cells)}\n')
                out.writelines(cells)
                counts['cells'] += len(cells)
            out.write('N\n')
        out.write('Z\n')
    print(f'writeback cases: {width}x{height}, {len(picture.units)} units, {counts["cells"]} cells, '
          f'{counts["W"]} row-store words, {counts["S"]} slot quarters, {counts["R"]} above-row words -> {path}',
          flush=True)


def main():
    parser = argparse.ArgumentParser(description='Write-back streams and the packed words they must give')
    parser.add_argument('--size', action='append', required=True, help='WIDTHxHEIGHT, repeatable')
    parser.add_argument('--out', required=True, help='folder for the case files')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for size in args.size:
        width, height = (int(v) for v in size.split('x'))
        write_case(width, height, os.path.join(args.out, f'writeback_{width}x{height}.txt'))


if __name__ == '__main__':
    main()
