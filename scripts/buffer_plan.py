#!/usr/bin/env python3
# Working-buffer planning model

import argparse
import random
from collections import defaultdict

RULES = {
    'sao-rows': 'the SAO columns of every top unit under a CTU row begin at luma row -5 and chroma row -3',
    'corner': 'a top unit reads the left SAO-column words of luma rows 48-63 and chroma rows 24-31, and its '
              'row store takes row 55 columns -10, -9 and chroma row 27 columns -6, -5 from them',
    'hold-register': 'a read-modify-write of an above-row word takes the rest of the word from a hold '
                     'register that keeps each write-back',
    'right-edge': 'a unit at the right picture edge with a full tile column 7 keeps its deferred strip in an '
                  'edge store, its own (ux = 1) or its left neighbour\'s (ux = 0), and its SAO reads it there',
    'edge-rows': 'the row stores reach the right picture edge',
    'first-free': 'edge stores, row stores and margin slots are each taken first free',
    'chroma-tail': 'a chroma horizontal strip of a unit with 4 chroma rows past its last 8 ends with a one-tile cell',
    'slot-rows': 'slot words 0 and 1 hold the right chroma margin rows 0 to 15 and 16 to 31 of both planes',
    'pack-merge': 'the packing stage writes each packed word of a slot by reading the slot word and merging it',
    'hold-rule': 'extra empty cells only while SAO has nothing read ahead or a released staged tile waits',
    'hold-full': 'extra empty cells only while SAO has a word it may read now and none read ahead, or the '
                 'input staging is full and its oldest tile is released',
    'sao-row-9': 'the SAO columns of a bottom unit begin at luma row -9 and chroma row -5',
}
RECOMMENDED = set(RULES) - {'sao-row-9', 'hold-rule'}
MEMORIES = ('A', 'B', 'LA', 'CA')
ACTIVITIES = ('input', 'luma vertical', 'luma horizontal', 'chroma vertical', 'chroma horizontal',
              'packing', 'SAO')
SLOT_TABLE = ({(0, 0): 0, (1, 0): 1, (0, 1): 2, (1, 1): 0}, {(0, 0): 3, (1, 0): 2, (0, 1): 1, (1, 1): 3})
MARGIN_KINDS = ('E', 'T', 'S')


def say(text=''):
    print(text, flush=True)


# Geometry

class Unit:
    def __init__(self, k, ctu, cx, cy, ux, uy, width, height):
        self.k, self.ctu, self.ux, self.uy = k, ctu, ux, uy
        self.X, self.Y = 128 * cx + 64 * ux, 128 * cy + 64 * uy
        self.w, self.h = min(64, width - self.X), min(64, height - self.Y)
        self.ws = k % 2
        self.name = f'CTU({cx},{cy}) unit({ux},{uy})'
        self.right = self.X + 64 < width
        self.below = uy == 0 and self.Y + 64 < height
        self.ctu_below = uy == 1 and self.Y + 64 < height

    def frame(self, p):
        s = 1 if p == 0 else 2
        return self.X // s, self.Y // s, self.w // s, self.h // s


class Picture:
    def __init__(self, width, height):
        assert width % 16 == 0 and height % 8 == 0, 'width must be a multiple of 16, height of 8'
        self.W, self.H = width, height
        self.dims = ((width, height), (width // 2, height // 2), (width // 2, height // 2))
        self.columns = -(-width // 128)
        self.units, where = [], {}
        for cy in range(-(-height // 128)):
            for cx in range(self.columns):
                for ux, uy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                    if 128 * cx + 64 * ux < width and 128 * cy + 64 * uy < height:
                        unit = Unit(len(self.units), cy * self.columns + cx, cx, cy, ux, uy, width, height)
                        self.units.append(unit)
                        where[unit.X, unit.Y] = unit
        last = {unit.ctu: unit.k for unit in self.units}
        for unit in self.units:
            unit.left = where.get((unit.X - 64, unit.Y))
            unit.right_unit = where.get((unit.X + 64, unit.Y))
            unit.up = where.get((unit.X, unit.Y - 64)) if unit.uy else None
            unit.down = where.get((unit.X, unit.Y + 64)) if unit.below else None
            unit.ctu_last = last[unit.ctu] == unit.k

    def rect(self, p, x0, x1, y0, y1):
        width, height = self.dims[p]
        return [(p, x, y) for y in range(max(0, y0), min(height, y1)) for x in range(max(0, x0), min(width, x1))]


# Edges: samples read and changed on the P side, then on the Q side

def reach(p, d, pos):
    if p == 0:
        sides = [8, 7, 8, 7] if pos % 8 == 0 else [4, 3, 4, 3]
        if d == 'H' and pos % 128 == 0:
            sides[:2] = [4, 3]
    else:
        sides = [4, 3, 4, 3]
        if d == 'H' and pos % 64 == 0:
            sides[:2] = [2, 1]
    return sides


def edge_positions(p, length):
    return range(4, length, 4) if p == 0 else range(8, length, 8)


def op_span(op, read):
    p, d, pos, lo, hi = op
    pr, pc, qr, qc = reach(p, d, pos)
    a, b = (pos - pr, pos + qr) if read else (pos - pc, pos + qc)
    if d == 'V':
        return [(p, x, y) for y in range(lo, hi) for x in range(a, b)]
    return [(p, x, y) for y in range(a, b) for x in range(lo, hi)]


def changed(op, s):
    p, d, pos, lo, hi = op
    if s[0] != p:
        return False
    along, across = (s[1], s[2]) if d == 'V' else (s[2], s[1])
    _, pc, _, qc = reach(p, d, pos)
    return lo <= across < hi and pos - pc <= along < pos + qc


# Word places: memory (group A or B, or an above-row set), store, place in the store

def ws_word(s, p, tx, ty):
    return ('AB'[(tx + ty) & 1], 'W', s, p, tx, ty)


def e_word(e, ty):
    return ('AB'[(ty + 1) & 1], 'E', e, ty)


def t_word(index, kind, *place):
    # Row store: luma tiles L, chroma tiles C, columns -4 to -1 of both planes D, packed rows R
    group = sum(place) if kind == 'L' else place[-1] + 1 if kind == 'C' else place[0] if kind == 'R' else 0
    return ('AB'[group & 1], 'T', index, kind, *place)


def t_row(index, p, c):
    # Luma row 55 from column -10, then Cb and Cr row 27 from column -6
    return t_word(index, 'R', (c + 10) // 32 if p == 0 else 3 + ((p - 1) * 38 + c + 6) // 32)


def slot_word(slot, position):
    # Four packed words to a slot word: Cb and Cr right margins, then luma and chroma SAO columns
    return ('LA' if slot < 2 else 'CA', 'S', slot, position // 4)


def sao_position(p, r):
    return 8 + (r + 16) // 16 if p == 0 else 13 + (r + 8) // 8


def slot_sao(slot, p, r):
    return slot_word(slot, sao_position(p, r))


def describe(word):
    return ' '.join(str(part) for part in word[1:]) + f' [{word[0]}]'


class Cell:
    def __init__(self, unit, activity):
        self.unit, self.activity = unit, activity
        self.vertical = activity.endswith('vertical')
        self.reads, self.writes, self.deposits = [], [], []
        self.bop = self.iop = None
        self.touch, self.used, self.line = [], set(), None
        self.window, self.snap, self.after = {}, {}, None

    def read(self, word, samples, offset=0, need=None):
        self.reads.append((offset, word, samples, need))
        return self

    def write(self, word, samples, rmw=False, offset=7):
        self.writes.append((offset, word, samples, rmw))
        return self

    def samples(self):
        return {s for _, _, part, need in self.reads if need is None for s in part}


# Plan of the specification, with the chosen rules

class Plan:
    def __init__(self, picture, rules):
        self.pic, self.fix, self.static, self.line_count = picture, rules, [], 0
        self.final_v = [self.counts(p, 'V') for p in range(3)]
        self.final_h = [self.counts(p, 'H') for p in range(3)]
        self.segments = {(p, d, pos, line) for p in range(3) for d in 'VH'
                         for pos in edge_positions(p, picture.dims[p][0 if d == 'V' else 1])
                         for line in range(0, picture.dims[p][1 if d == 'V' else 0], 4)}
        self.pack = defaultdict(set)
        self.allocate()
        covered = defaultdict(int)
        for u in picture.units:
            u.tiles = self.input_plan(u)
            lines = self.vertical(u) + self.luma_horizontal(u) + self.chroma_horizontal(u)
            u.lines = [line for name in ACTIVITIES[1:5] for line in lines if line[0].activity == name]
            u.sao_reads, u.beats, u.need = self.sao_plan(u)
            u.sao_words = {word for word, _, _ in u.sao_reads}
            for p in range(3):
                for s in self.rect(p, *self.region(u, p)):
                    covered[s] += 1
        if len(covered) != sum(w * h for w, h in picture.dims) or max(covered.values()) > 1:
            self.flag(picture.units[0], 'regions', None, None, 'output regions do not cover the picture once')

    def counts(self, p, d):
        length = self.pic.dims[p][0 if d == 'V' else 1]
        result = [0] * length
        for pos in edge_positions(p, length):
            _, pc, _, qc = reach(p, d, pos)
            for i in range(pos - pc, pos + qc):
                result[i] += 1
        return result

    def final(self, s):
        return self.final_v[s[0]][s[1]], self.final_h[s[0]][s[2]]

    def rect(self, *args):
        return self.pic.rect(*args)

    def flag(self, unit, engine, s, word, reason):
        self.static.append((unit.name, engine, s, describe(word) if word else '-', reason))

    # Stores and their word layouts

    def allocate(self):
        units = self.pic.units
        producers = [u for u in units if u.right]
        owners = producers + [u for u in units if self.kept_in_edge_store(u) and u.ux == 1]
        if 'first-free' not in self.fix:
            self.estore = {u.k: 0 if u.ux == 0 else 1 + u.uy for u in owners}
            self.slot = {u.k: SLOT_TABLE[u.ctu % 2][u.ux, u.uy] for u in producers}
            self.tstore = {u.k: u.ux for u in units if u.below}
            return
        release = {u.k: u.k + 2 for u in owners}
        for u in producers:
            kept = self.kept_in_edge_store(u.right_unit) and u.right_unit.ux == 0
            release[u.k] = u.right_unit.k + (2 if kept else 1)
        self.estore = self.first_free(3, release, 'edge store')
        self.slot = self.first_free(4, {u.k: u.right_unit.k + 2 for u in producers}, 'margin slot')
        self.tstore = self.first_free(2, {u.k: u.down.k + 2 for u in units if u.below}, 'row store')

    def first_free(self, count, release, name):
        # Take the lowest store whose last reader is done; release[k] is the first unit that may write it again
        stores, free_from = {}, [0] * count
        for k in sorted(release):
            index = next((i for i, first in enumerate(free_from) if first <= k), None)
            if index is None:
                self.flag(self.pic.units[k], 'allocation', None, None, f'needs a {name} beyond the {count} planned')
                free_from.append(0)
                index = len(free_from) - 1
            stores[k], free_from[index] = index, release[k]
        return stores

    def row_store(self, u):
        return self.tstore[u.k if u.uy == 0 else u.up.k]

    def rm_position(self, p, r):
        if 'slot-rows' in self.fix:
            return 4 * (r // 16) + 2 * (p - 1) + r % 16 // 8
        return 4 * (p - 1) + r // 8

    def slot_rm(self, slot, p, r):
        return slot_word(slot, self.rm_position(p, r))

    def kept_in_edge_store(self, u):
        return 'right-edge' in self.fix and u.left is not None and not u.right and u.w == 64

    def deferred_store(self, u):
        return self.estore[u.k if u.ux == 1 else u.left.k]

    def t_fits(self, u, engine, s, word):
        if 'edge-rows' not in self.fix and s[1] - u.frame(s[0])[0] >= (56 if s[0] == 0 else 28):
            self.flag(u, engine, s, word, 'row store has no room past column 55 (chroma 27)')

    def sao_first(self, u, p):
        if u.Y == 0:
            return 0
        if u.uy == 1:
            return (-9 if p == 0 else -5) if 'sao-row-9' in self.fix else (-8 if p == 0 else -4)
        if u.ux == 1 or 'sao-rows' in self.fix:
            return -5 if p == 0 else -3
        return -4 if p == 0 else -2

    def deposit(self, cell, samples, word_of, check_rows=False, position_of=None):
        groups = defaultdict(list)
        for s in samples:
            word = word_of(s)
            if check_rows:
                self.t_fits(cell.unit, cell.activity, s, word)
            merge = position_of is not None and 'pack-merge' in self.fix
            groups[word, position_of(s) if merge else None].append(s)
        for key, part in groups.items():
            cell.deposits.append((key, part))
            self.pack[(cell.unit.k,) + key].update(part)

    def sao_columns(self, cell, u, p, x0, y0, y1):
        if u.right:
            origin = u.frame(p)[1]
            part = self.rect(p, x0, x0 + 2, max(y0, origin + self.sao_first(u, p)), y1)
            self.deposit(cell, part, lambda s: slot_sao(self.slot[u.k], p, s[2] - origin),
                         position_of=lambda s: sao_position(p, s[2] - origin))

    def finish(self, line):
        self.line_count += 1
        for i, cell in enumerate(line):
            following = line[i + 1].bop if i + 1 < len(line) else None
            cell.touch = [op for op in (cell.bop, cell.iop, following) if op]
            cell.line = self.line_count
            mine = cell.samples()
            cell.used = {s for op in cell.touch for s in op_span(op, True)} & mine
            cell.used |= {s for _, part in cell.deposits for s in part}
            window = mine | (line[i - 1].samples() if i else set())
            for op, held in ((cell.bop, window), (cell.iop, mine)):
                missing = [s for s in op_span(op, True) if s not in held] if op else []
                if missing:
                    self.flag(cell.unit, cell.activity, missing[0], None, f'edge {op[:3]} reads outside its cells')
        return line

    # Walks

    def input_plan(self, u):
        tiles = []
        for p in range(3):
            x, y, w, h = u.frame(p)
            for ty in range(h // 4):
                for tx in range(w // 8):
                    part = self.rect(p, x + 8 * tx, x + 8 * tx + 8, y + 4 * ty, y + 4 * ty + 4)
                    tiles.append((ws_word(u.ws, p, tx, ty), part))
        return tiles

    def luma_horizontal(self, u):
        X, Y, w, h = u.frame(0)
        lines = []
        for tx in ([-1] if u.left else []) + list(range(7 if u.right else w // 8)):
            x0, line = X + 8 * tx, []
            if Y > 0:
                cell = Cell(u, 'luma horizontal')
                if u.uy == 0:
                    address = (x0 + 8) // 32
                    part = self.rect(0, x0, x0 + 8, Y - 4, Y)
                    cell.read(('LA', 'R', address), part).write(('LA', 'R', address), part, rmw=True)
                    cell.read(('CA', 'R', address), self.rect(0, x0, x0 + 8, Y - 5, Y - 4), need='S')
                else:
                    for i in (0, 1):
                        word = t_word(self.row_store(u), 'L', tx, 14 + i)
                        part = self.rect(0, x0, x0 + 8, Y - 8 + 4 * i, Y - 4 + 4 * i)
                        cell.read(word, part).write(word, part)
                if tx == 6:
                    self.sao_columns(cell, u, 0, x0 + 6, Y - 9, Y)
                line.append(cell)
            for j in range(h // 8):
                y0, cell = Y + 8 * j, Cell(u, 'luma horizontal')
                cell.bop = (0, 'H', y0, x0, x0 + 8) if y0 > 0 else None
                cell.iop = (0, 'H', y0 + 4, x0, x0 + 8)
                for i in (0, 1):
                    ty = 2 * j + i
                    part = self.rect(0, x0, x0 + 8, y0 + 4 * i, y0 + 4 * i + 4)
                    source = e_word(self.estore[u.left.k], ty) if tx == -1 else ws_word(u.ws, 0, tx, ty)
                    if j == h // 8 - 1 and u.below:
                        target = t_word(self.row_store(u), 'L', tx, ty)
                        if tx == 7:
                            self.t_fits(u, cell.activity, part[0], target)
                    elif tx == -1 and self.kept_in_edge_store(u):
                        target = e_word(self.deferred_store(u), ty)
                    elif tx == -1:
                        target = ws_word(u.ws, 0, 7, ty)
                    else:
                        target = source
                    cell.read(source, part).write(target, part)
                if tx == 6:
                    self.sao_columns(cell, u, 0, x0 + 6, y0, y0 + 8)
                if u.below and j == 6:
                    self.deposit(cell, self.rect(0, x0, x0 + 8, Y + 55, Y + 56),
                                 lambda s: t_row(self.row_store(u), 0, s[1] - X), check_rows=True)
                if u.ctu_below and j == h // 8 - 1:
                    gather = self.rect(0, x0, x0 + 8, Y + 59, Y + 64)
                    self.deposit(cell, gather, lambda s: ('LA' if s[2] > Y + 59 else 'CA', 'R', (s[1] + 8) // 32))
                line.append(cell)
            lines.append(self.finish(line))
        return lines

    def vertical(self, u):
        lines = []
        for p in range(3):
            X, Y, w, h = u.frame(p)
            activity, rows = ('luma vertical', 8) if p == 0 else ('chroma vertical', 4)
            for y0 in range(Y, Y + h, rows):
                ty, line = (y0 - Y) // 4, []
                if u.left and p == 0:
                    cell = Cell(u, activity)
                    for i in (0, 1):
                        part = self.rect(0, X - 8, X, y0 + 4 * i, y0 + 4 * i + 4)
                        word = e_word(self.estore[u.left.k], ty + i)
                        cell.read(word, part).write(word, part)
                    line.append(cell)
                elif u.left:
                    cell = Cell(u, activity)
                    word = self.slot_rm(self.slot[u.left.k], p, y0 - Y)
                    part = self.rect(p, X - 4, X, y0, y0 + 4)
                    cell.read(word, part).write(word, part, rmw=True)
                    if 'corner' in self.fix and u.below and ty == 7:
                        # Read the left SAO-column word in the odd cycle before the cell
                        left = self.slot[u.left.k]
                        if p == 1:
                            corner = self.rect(0, 2 * X - 10, 2 * X - 8, 2 * Y + 55, 2 * Y + 56)
                            cell.read(slot_sao(left, 0, 55), corner, offset=-1, need='S')
                        else:
                            corner = [s for q in (1, 2) for s in self.rect(q, X - 6, X - 4, Y + 27, Y + 28)]
                            cell.read(slot_sao(left, 1, 27), corner, offset=-1, need='S')
                        index = self.row_store(u)
                        self.deposit(cell, corner, lambda s: t_row(index, s[0], s[1] - (X if s[0] else 2 * X)))
                    line.append(cell)
                for tx in range(w // 8):
                    x0, cell = X + 8 * tx, Cell(u, activity)
                    cell.bop = (p, 'V', x0, y0, y0 + rows) if x0 > 0 else None
                    cell.iop = (0, 'V', x0 + 4, y0, y0 + 8) if p == 0 else None
                    for i in (0, 1) if p == 0 else (0,):
                        word = ws_word(u.ws, p, tx, ty + i)
                        part = self.rect(p, x0, x0 + 8, y0 + 4 * i, y0 + 4 * i + 4)
                        target = e_word(self.estore[u.k], ty + i) if p == 0 and tx == 7 and u.right else word
                        cell.read(word, part).write(target, part)
                    if p > 0 and tx == 3 and u.right:
                        self.deposit(cell, self.rect(p, x0 + 4, x0 + 8, y0, y0 + 4),
                                     lambda s: self.slot_rm(self.slot[u.k], p, s[2] - Y),
                                     position_of=lambda s: self.rm_position(p, s[2] - Y))
                    line.append(cell)
                lines.append(self.finish(line))
        return lines

    def chroma_horizontal(self, u):
        lines = []
        for p in (1, 2):
            X, Y, w, h = u.frame(p)
            for tx in list(range(w // 8)) + (['D'] if u.left else []):
                deferred = tx == 'D'
                x0, x1 = (X - 4, X) if deferred else (X + 8 * tx, X + 8 * tx + 8)
                f1 = x0 + 4 if tx == 3 and u.right else x1
                line = []
                if Y > 0:
                    cell = Cell(u, 'chroma horizontal')
                    if u.uy == 0:
                        part = self.rect(p, x0, x1, Y - 3, Y)
                        addresses = sorted({(s[1] + 4) // 16 for s in part})
                        for i, address in enumerate(addresses):
                            piece = [s for s in part if (s[1] + 4) // 16 == address]
                            cell.read(('CA', 'R', address), piece, i - len(addresses) + 1)
                            cell.write(('CA', 'R', address), piece, rmw=True, offset=7 + i)
                    else:
                        word = t_word(self.row_store(u), 'D') if deferred else t_word(self.row_store(u), 'C', p, tx)
                        part = self.rect(p, x0, x1, Y - 4, Y)
                        cell.read(word, part).write(word, part, rmw=deferred)
                    if tx == 3:
                        self.sao_columns(cell, u, p, X + 26, Y - 5, Y)
                    line.append(cell)
                # Cells of 8 rows; the rule adds a last one of 4 rows where the unit has 4 more
                for y0 in range(Y, Y + h - (0 if 'chroma-tail' in self.fix else 7), 8):
                    cell, rows = Cell(u, 'chroma horizontal'), min(8, Y + h - y0)
                    cell.bop = (p, 'H', y0, x0, f1) if y0 > 0 else None
                    last = y0 + 8 >= Y + h
                    if deferred:
                        word = self.slot_rm(self.slot[u.left.k], p, y0 - Y)
                        part = self.rect(p, x0, x1, y0, y0 + rows)
                        cell.read(word, part).write(word, part, rmw=True)
                        if last and u.below:
                            bottom = self.rect(p, x0, x1, Y + 28, Y + 32)
                            self.deposit(cell, bottom, lambda s: t_word(self.row_store(u), 'D'))
                    for i in () if deferred else range(rows // 4):
                        word = ws_word(u.ws, p, tx, (y0 - Y) // 4 + i)
                        part = self.rect(p, x0, x1, y0 + 4 * i, y0 + 4 * i + 4)
                        target = t_word(self.row_store(u), 'C', p, tx) if last and u.below and i == 1 else word
                        cell.read(word, part).write(target, part)
                    if tx == 3:
                        self.sao_columns(cell, u, p, X + 26, y0, y0 + 8)
                    if u.below and y0 == Y + 24:
                        row = self.rect(p, x0, f1 if u.right else x1, Y + 27, Y + 28)
                        self.deposit(cell, row, lambda s: t_row(self.row_store(u), p, s[1] - X), check_rows=True)
                    if u.ctu_below and last:
                        gather = self.rect(p, x0, f1, Y + 29, Y + 32)
                        self.deposit(cell, gather, lambda s: ('CA', 'R', (s[1] + 4) // 16))
                    line.append(cell)
                lines.append(self.finish(line))
        return lines

    # SAO

    def region(self, u, p):
        X, Y, w, h = u.frame(p)
        width, height = self.pic.dims[p]
        full, d = (64, 9) if p == 0 else (32, 5)
        x0 = 0 if X == 0 else X - d
        x1 = width if X + full >= width else X + full - d
        y0 = 0 if Y == 0 else Y - (full // 16 if u.uy == 0 else full // 8)
        y1 = height if Y + full >= height else Y + full - (full // 8 if u.uy == 0 else full // 16)
        return x0, x1, y0, y1

    def sao_word(self, u, s):
        # The store that the specification names for each sample that SAO reads
        p, x, y = s
        X, Y, w, h = u.frame(p)
        c, r, m = x - X, y - Y, (8 if p == 0 else 4)
        full = 64 if p == 0 else 32
        if c < -m:
            if r == -m - 1 and u.uy == 1:
                return t_row(self.row_store(u), p, c)
            if u.left and self.sao_first(u.left, p) <= r:
                return slot_sao(self.slot[u.left.k], p, r)
            return None
        if r < 0 and u.uy == 0:
            address = (x + 8) // 32 if p == 0 else (x + 4) // 16
            first = 4 * (u.X // 128) + 2 * u.ux
            if not first <= address <= first + 2:
                return None
            return ('LA' if p == 0 and r >= -4 else 'CA', 'R', address)
        if r < 0:
            index = self.row_store(u)
            if p == 0:
                return t_row(index, 0, c) if r == -9 else t_word(index, 'L', c // 8, 14 + (r + 8) // 4)
            if r == -5:
                return t_row(index, p, c)
            return t_word(index, 'D') if c < 0 else t_word(index, 'C', p, c // 8)
        if u.below and r >= full - m:
            index = self.row_store(u)
            if c < 0:
                return t_word(index, 'L', -1, r // 4) if p == 0 else t_word(index, 'D')
            return t_word(index, 'L', c // 8, r // 4) if p == 0 else t_word(index, 'C', p, c // 8)
        if c < 0:
            if p > 0:
                return self.slot_rm(self.slot[u.left.k], p, r)
            if self.kept_in_edge_store(u):
                return e_word(self.deferred_store(u), r // 4)
            return ws_word(u.ws, 0, 7, r // 4)
        return ws_word(u.ws, p, c // 8, r // 4)

    def sao_plan(self, u):
        reads, beats, offset = [], [], 0
        for p in range(3):
            x0, x1, y0, y1 = self.region(u, p)
            groups = defaultdict(list)
            for s in self.rect(p, x0 - 1, x1 + 1, y0 - 1, y1 + 1):
                word = self.sao_word(u, s)
                if word is None:
                    self.flag(u, 'SAO', s, None, 'no store of the plan holds this SAO sample')
                else:
                    groups[word].append(s)
            bands = -(-(y1 - y0) // 4)
            for word, part in sorted(groups.items(), key=lambda item: (min(s[2] for s in item[1]), str(item[0]))):
                due = offset + min(bands - 1, max(0, (min(s[2] for s in part) - 1 - y0) // 4))
                reads.append((word, part, due))
            per_row = -(-(x1 - x0) // 8)
            for g in range(bands):
                beats += [offset + g] * (per_row * min(4, y1 - y0 - 4 * g))
            offset += bands
        reads.sort(key=lambda read: read[2])
        need = [sum(1 for read in reads if read[2] <= g) for g in range(offset)]
        return reads, beats, need


# Sample tracking through the stores

# A copy of a sample carries its version: the vertical and the horizontal edges applied to it. A pass
# cell needs the latest version ('V' none horizontal, 'H' every vertical one), SAO ('S') the final one.
class Tracker:
    def __init__(self, plan):
        self.plan = plan
        self.content, self.latest, self.flight, self.gone, self.writer = {}, {}, {}, {}, {}
        self.found = []
        self.applied = defaultdict(int)
        self.open, self.live = {}, defaultdict(list)

    def problem(self, t, unit, engine, s, word, reason):
        self.found.append((t, unit.name, engine, s, describe(word), reason))

    def fetch(self, t, unit, engine, word, samples, need, used=None):
        held, got = self.content.get(word, {}), {}
        for s in samples:
            if used is not None and s not in used:
                if s in held:
                    got[s] = held[s]
                continue
            if s not in held:
                where = self.gone.get((word, s))
                reason = f'overwritten at cycle {where[0]} by {where[1]}' if where else 'never written there'
                self.problem(t, unit, engine, s, word, 'missing, ' + reason)
                got[s] = self.latest.get(s, (0, 0))
                continue
            version = got[s] = held[s]
            if s in self.flight and self.flight[s][0] > t:
                self.problem(t, unit, engine, s, word, f'read while {self.flight[s][1]} has it in flight')
            if need == 'S':
                if version != self.plan.final(s):
                    self.problem(t, unit, engine, s, word, f'not final: version {version}, final {self.plan.final(s)}')
            elif version != self.latest.get(s):
                self.problem(t, unit, engine, s, word, f'stale copy {version}, latest {self.latest.get(s)}')
            elif need == 'V' and version[1]:
                self.problem(t, unit, engine, s, word, 'horizontal edge applied before a vertical read')
            elif need == 'H' and version[0] != self.plan.final(s)[0]:
                self.problem(t, unit, engine, s, word, 'horizontal edge reads a sample before its last vertical edge')
        if word in self.open:
            self.open[word][1] = t
        return got

    def store(self, t, who, word, new, base=None, line=None):
        old = self.content.get(word, {})
        if base is not None:
            for s, version in base.items():
                if s not in new and old.get(s) != version:
                    self.found.append((t, who.name, 'write-back', s, describe(word),
                                       'lost update: rest of the word written back from an older read'))
            new = {**base, **new}
        for s, version in old.items():
            if new.get(s) != version:
                self.gone[word, s] = (t, f'{who.name} {who.engine}')
        self.content[word], self.writer[word] = new, line
        for s, version in new.items():
            if sum(version) >= sum(self.latest.get(s, (0, 0))):
                self.latest[s] = version
        if word[1] in MARGIN_KINDS:
            if word in self.open:
                self.live[word[1]].append((*self.open[word], word))
            self.open[word] = [t, t]

    def cell_read(self, t, cell, word, samples, need, until):
        got = self.fetch(t, cell.unit, cell.activity, word, samples,
                         need or ('V' if cell.vertical else 'H'), None if need else cell.used)
        cell.window.update(got)
        cell.snap[word] = dict(self.content.get(word, {}))
        for s in got:
            if need is None and any(changed(op, s) for op in cell.touch):
                self.flight[s] = (until, f'{cell.unit.name} {cell.activity}')

    def cell_results(self, t, cell):
        cell.after = {}
        for s, (v, h) in cell.window.items():
            dv = sum(1 for op in cell.touch if op[1] == 'V' and changed(op, s))
            dh = sum(1 for op in cell.touch if op[1] == 'H' and changed(op, s))
            cell.after[s] = (v + dv, h + dh)
            if (dv or dh) and (v + dv > self.plan.final(s)[0] or h + dh > self.plan.final(s)[1]):
                self.problem(t, cell.unit, cell.activity, s, ('-', 'window'), 'an edge is applied twice')
        for op in (cell.bop, cell.iop):
            for line in range(op[3] - op[3] % 4, op[4], 4) if op else ():
                self.applied[op[:3] + (line,)] += 1

    def cell_write(self, t, cell, word, samples, rmw):
        cell.unit.engine = cell.activity
        base = cell.snap.get(word) if rmw else None
        if rmw and 'hold-register' in self.plan.fix and self.writer.get(word) == cell.line:
            base = dict(self.content[word])
        new = {s: cell.after[s] for s in samples if s in cell.after}
        self.store(t, cell.unit, word, new, base, cell.line)
        for s in samples:
            self.flight.pop(s, None)

    def close(self):
        for word, (start, end) in self.open.items():
            self.live[word[1]].append((start, end, word))
        for key in self.plan.segments | set(self.applied):
            if self.applied.get(key, 0) != 1 or key not in self.plan.segments:
                times = self.applied.get(key, 0)
                self.found.append((0, 'picture', 'walks', key, '-', f'edge segment applied {times} times'))


# Cycle simulation of the three stages and the ports

# One access a cycle on each group and above-row set. The coding stream is always ahead, the filters
# take every edge at its longest reach, and the output queue is the SAO read list gated by tile rows.
class Simulator:
    def __init__(self, plan, tracker, ready, valid, seed):
        self.plan, self.tracker, self.units = plan, tracker, plan.pic.units
        self.ready, self.valid, self.rng = ready, valid, random.Random(seed)
        self.empty_run = self.empty_longest = 0
        self.counts, self.pack_peak, self.pack_wait = defaultdict(int), defaultdict(int), defaultdict(int)
        n = len(self.units)
        self.reserved, self.events = defaultdict(set), defaultdict(list)
        self.pass_start, self.pass_end, self.sao_start, self.sao_end, self.out_end = {}, {}, {}, {}, {}
        self.accepted, self.written, self.input_done = [0] * n, [0] * n, {}
        self.sao_read_words = defaultdict(set)
        self.pack_buffer, self.pack_queue, self.pack_pending = {}, {}, defaultdict(int)
        for k, *_ in plan.pack:
            self.pack_pending[k] += 1
        self.pass_unit, self.passes_next, self.line_index, self.decide_at, self.last_write = None, 0, 0, 0, -1
        self.reading, self.read_index, self.out_unit, self.beat_index = None, 0, 0, 0
        self.input_unit, self.write_unit = 0, 0

    def count(self, unit, activity, word):
        self.counts[unit.k, activity, 'WB' if word[0] in 'AB' else 'above'] += 1

    def head_tile(self):
        k = self.write_unit
        if k >= len(self.units) or 4 * (self.written[k] + 1) > self.accepted[k]:
            return None
        word, part = self.units[k].tiles[self.written[k]]
        owner = k - 2
        released = owner < 0 or (owner in self.sao_start and (word not in self.units[owner].sao_words
                                                              or word in self.sao_read_words[owner]))
        return (word, part) if released else None

    def run(self):
        n, t = len(self.units), 0
        while len(self.out_end) < n:
            if t > 8000 * n + 20000:
                say(f'  stopped at cycle {t} without progress')
                break
            self.used = set()
            staged = sum(self.accepted) - 4 * sum(self.written)
            output = self.units[self.out_unit].beats if self.out_unit == self.reading else []
            current = output[self.beat_index] if self.beat_index < len(output) else 0
            reads = self.units[self.reading].sao_reads if self.reading is not None else []
            starving = bool(reads) and self.read_index <= self.units[self.reading].need[current]
            waiting = staged >= 16 if 'hold-rule' not in self.plan.fix else self.head_tile() is not None
            if 'hold-full' in self.plan.fix:
                starving = starving and reads[self.read_index][2] <= current + 1
                waiting = staged >= 16 and self.head_tile() is not None
            self.pass_engine(t, waiting or starving)
            self.pass_events(t)
            self.free = [m for m in MEMORIES if m not in self.reserved.pop(t, set()) and m not in self.used]
            wrote = staged >= 16 and self.input_write(t)
            self.sao_read(t, current)
            if not wrote:
                self.input_write(t)
            self.pack_write(t)
            k = len(self.sao_start)
            if self.reading is None and k in self.pass_end and self.pack_pending[k] == 0 \
                    and (k == 0 or k - 1 in self.sao_end):
                self.reading, self.read_index, self.sao_start[k] = k, 0, t
            self.streams(t, staged)
            t += 1
        self.tracker.close()
        return t

    def pass_engine(self, t, hold):
        if self.pass_unit is None:
            k = self.passes_next
            if k < len(self.units) and k in self.input_done and (k == 0 or k - 1 in self.pass_end) \
                    and t > self.last_write:
                self.pass_unit, self.line_index, self.decide_at, self.pass_start[k] = k, 0, t, t
            else:
                return
        lines = self.units[self.pass_unit].lines
        if self.line_index < len(lines) and t >= self.decide_at:
            line = lines[self.line_index]
            start = t - min(read[0] for read in line[0].reads)
            slots = [(start + 2 * i + access[0], access[1][0]) for i, cell in enumerate(line)
                     for access in cell.reads + cell.writes]
            if hold:
                self.decide_at = t + 2
                self.empty_run += 1
                self.empty_longest = max(self.empty_longest, self.empty_run)
            elif any(memory in self.reserved[at] for at, memory in slots):
                self.decide_at = t + 1
            else:
                # Reserve the whole line, which never stalls once started
                for i, cell in enumerate(line):
                    base = start + 2 * i
                    until = base + max(offset for offset, *_ in cell.writes)
                    for offset, word, part, need in cell.reads:
                        self.events[base + offset].append(('read', cell, word, part, until, need))
                    for offset, word, part, rmw in cell.writes:
                        self.events[base + offset].append(('write', cell, word, part, until, rmw))
                for at, memory in slots:
                    self.reserved[at].add(memory)
                    self.last_write = max(self.last_write, at)
                self.decide_at = start + 2 * len(line) + 4
                self.line_index += 1
                self.empty_run = 2
        if self.line_index == len(lines) and t > self.last_write:
            self.pass_end[self.pass_unit] = t
            self.pass_unit, self.passes_next = None, self.passes_next + 1

    def pass_events(self, t):
        for kind, cell, word, part, until, extra in self.events.pop(t, []):
            if word[0] in self.used:
                self.tracker.problem(t, cell.unit, cell.activity, '-', word, 'two pass accesses on one port in a cycle')
            self.used.add(word[0])
            self.count(cell.unit, cell.activity, word)
            if kind == 'read':
                self.tracker.cell_read(t, cell, word, part, extra, until)
                continue
            if cell.after is None:
                self.tracker.cell_results(t, cell)
                self.deposit(t, cell)
            self.tracker.cell_write(t, cell, word, part, extra)

    def deposit(self, t, cell):
        # Hand the packing stage its samples from the window or from a word that the cell read
        for target, samples in cell.deposits:
            key = (cell.unit.k,) + target
            buffer = self.pack_buffer.setdefault(key, {})
            for s in samples:
                buffer[s] = cell.after.get(s) or next((v[s] for v in cell.snap.values() if s in v), None)
                if buffer[s] is None:
                    reason = 'packed from a cell that does not hold it'
                    self.tracker.problem(t, cell.unit, 'packing', s, target[0], reason)
                    buffer[s] = (-1, -1)
            if len(buffer) == len(self.plan.pack[key]):
                self.pack_queue[key] = t
        partial = defaultdict(int)
        for key in self.pack_buffer:
            if key not in self.pack_queue:
                partial[key[1][0] + ' ' + key[1][1]] += 1
                partial['bits'] += 320 if key[1][0] in 'AB' or key[2] is not None else 1280
        for kind, number in partial.items():
            self.pack_peak[kind] = max(self.pack_peak[kind], number)

    def input_write(self, t):
        head = self.head_tile()
        if head is None or head[0][0] not in self.free:
            return False
        (word, part), k = head, self.write_unit
        self.free.remove(word[0])
        self.units[k].engine = 'input'
        self.tracker.store(t, self.units[k], word, {s: (0, 0) for s in part})
        self.count(self.units[k], 'input', word)
        self.written[k] += 1
        if self.written[k] == len(self.units[k].tiles):
            self.input_done[k], self.write_unit = t, k + 1
        return True

    def sao_read(self, t, current):
        if self.reading is None:
            return
        u = self.units[self.reading]
        word, part, due = u.sao_reads[self.read_index]
        if due > current + 1 or word[0] not in self.free:
            return
        self.free.remove(word[0])
        self.tracker.fetch(t, u, 'SAO', word, part, 'S')
        self.count(u, 'SAO', word)
        self.sao_read_words[u.k].add(word)
        self.read_index += 1
        if self.read_index == len(u.sao_reads):
            self.sao_end[u.k], self.reading = t, None

    def pack_write(self, t):
        for key, ready in self.pack_queue.items():
            k, word, position = key
            merge = position is not None
            if word[0] in self.free and not (merge and word[0] in self.reserved[t + 1]):
                self.free.remove(word[0])
                del self.pack_queue[key]
                self.units[k].engine = 'packing'
                if merge:
                    # Read the slot word now and write it merged in the next cycle, which stays reserved
                    self.reserved[t + 1].add(word[0])
                    self.count(self.units[k], 'packing', word)
                    base = dict(self.tracker.content.get(word, {}))
                    self.tracker.store(t, self.units[k], word, self.pack_buffer.pop(key), base)
                else:
                    self.tracker.store(t, self.units[k], word, self.pack_buffer.pop(key))
                self.count(self.units[k], 'packing', word)
                self.pack_pending[k] -= 1
                self.pack_wait[word[1]] = max(self.pack_wait[word[1]], t - ready)
                return

    def streams(self, t, staged):
        k = self.input_unit
        if k < len(self.units) and (k < 2 or k - 2 in self.sao_start) and staged < 16 \
                and self.rng.random() < self.valid:
            self.accepted[k] += 1
            if self.accepted[k] == 4 * len(self.units[k].tiles):
                self.input_unit += 1
        k = self.out_unit
        if k < len(self.units) and k in self.sao_start and self.rng.random() < self.ready:
            u = self.units[k]
            have = self.read_index if k == self.reading else len(u.sao_reads)
            if have >= u.need[u.beats[self.beat_index]]:
                self.beat_index += 1
            if self.beat_index == len(u.beats):
                self.out_end[k], self.out_unit, self.beat_index = t, k + 1, 0


# Reports

def violations(plan, tracker):
    problems = [(0, *item) for item in plan.static] + tracker.found
    say(f'\nViolations: {len(problems)} samples')
    groups = defaultdict(list)
    for t, unit, engine, s, word, reason in problems:
        groups[unit, engine, word, reason].append((t, s))
    for (unit, engine, word, reason), items in sorted(groups.items(), key=lambda item: min(t for t, _ in item[1])):
        samples = sorted(s for _, s in items)
        shown = samples if len(samples) < 4 else samples[:2] + ['...', samples[-1]]
        say(f'  cycle {min(t for t, _ in items):>6}  {unit:<20} {engine:<18} {word:<20} {reason} '
            f'({len(samples)}: {" ".join(map(str, shown))})')


def tables(plan, tracker, sim, cycles):
    units = plan.pic.units
    inner = [u for u in units if u.left and u.right and u.Y > 0 and (u.below or u.ctu_below)]
    pick = [u for u in (next((u for u in inner if u.uy == uy), None) for uy in (0, 1)) if u]
    say('\nAccesses per unit, working buffer (WB) and above-row sets (above)')
    say(f'{"activity":<19}' + ''.join(f'{u.name + " WB":>26}{"above":>7}' for u in pick))
    for activity in ACTIVITIES + ('total',):
        row = ''
        for u in pick:
            for memory, width in (('WB', 26), ('above', 7)):
                value = sum(sim.counts[u.k, a, memory] for a in (ACTIVITIES if activity == 'total' else (activity,)))
                row += f'{value:>{width}}'
        say(f'{activity:<19}{row}')
    for u in pick:
        cycles_of = defaultdict(int)
        for line in u.lines:
            cycles_of[line[0].activity] += 2 * (len(line) + 2)
        say(f'  pass cycles of {u.name} with two empty cells a line: ' +
            ', '.join(f'{a} {c}' for a, c in cycles_of.items()) + f', total {sum(cycles_of.values())}')

    # Live margin words: written in or before a unit period and read in or after it
    spans = defaultdict(list)
    for kind, items in tracker.live.items():
        for start, end, word in items:
            spans['S ' + word[0] if kind == 'S' else kind].append((start, end, word))
            if kind in 'ET':
                spans['WB'].append((start, end, word))
    kinds, shown, peak = sorted(spans), min(units[-1].ctu, plan.pic.columns + 1), defaultdict(int)
    say('\nLive margin words in each unit period (E edge stores, T row stores, S slot words in each above-row set)')
    say(f'{"period of":<22}' + ''.join(f'{kind:>7}' for kind in kinds))
    for u in units:
        lo, hi = sim.pass_start.get(u.k, 0), sim.pass_start.get(u.k + 1, cycles)
        values = {kind: len({word for start, end, word in spans[kind] if start < hi and end >= lo}) for kind in kinds}
        for kind in kinds:
            peak[kind] = max(peak[kind], values[kind])
        if u.ctu == shown:
            say(f'{u.name:<22}' + ''.join(f'{values[kind]:>7}' for kind in kinds))
    say(f'{"peak, whole picture":<22}' + ''.join(f'{peak[kind]:>7}' for kind in kinds))
    groups = defaultdict(set)
    for word in tracker.content:
        if word[1] in 'ET':
            groups[word[0]].add(word)
    stores = (len(set(plan.estore.values())), len(set(plan.tstore.values())), len(set(plan.slot.values())))
    say(f'  stores in use: {stores[0]} edge, {stores[1]} row, {stores[2]} slots; margin words placed in group A '
        f'{len(groups["A"])}, B {len(groups["B"])}, of 64 in each beside two workspaces')
    say(f'  slot words at 7,680 samples: peak {max(peak["S LA"], peak["S CA"])} a set, against spare addresses '
        '241 to 255 (15 a set)')
    say('  packing: words partly filled at once ' + ', '.join(f'{k} {v}' for k, v in sorted(sim.pack_peak.items())) +
        '; longest wait for a free cycle ' + ', '.join(f'{k} {v}' for k, v in sorted(sim.pack_wait.items())))


def periods(plan, sim):
    units = plan.pic.units
    gaps = [sim.pass_start[k + 1] - sim.pass_start[k] for k in range(len(units) - 1) if k + 1 in sim.pass_start]
    done = [sim.out_end[u.k] for u in units if u.ctu_last and u.k in sim.out_end]
    ctu = [b - a for a, b in zip(done, done[1:])]
    if not gaps or not ctu:
        say('  period: too few units')
        return
    buckets = defaultdict(int)
    for gap in gaps:
        buckets[gap // 50 * 50] += 1
    say(f'  period: unit min {min(gaps)}, mean {sum(gaps) / len(gaps):.0f}, max {max(gaps)}; '
        f'CTU mean {sum(ctu) / len(ctu):.0f}, longest {max(ctu)} ({len(ctu)} CTUs after the first); '
        f'at most {sim.empty_longest} empty cells in a row')
    say('    unit periods: ' + ', '.join(f'{b}-{b + 49}: {c}' for b, c in sorted(buckets.items())))


def run(args, width, height, rules, ready, valid, detail):
    say(f'\nPicture {width}x{height}, rules: {", ".join(sorted(rules)) or "none"}'
        + ('' if ready == 1 and valid == 1 else f', sink ready {ready:.0%}, source valid {valid:.0%}'))
    picture = Picture(width, height)
    plan = Plan(picture, rules)
    cells = sum(len(line) for u in picture.units for line in u.lines)
    say(f'  {len(picture.units)} units, {cells} pass cells, {sum(len(u.sao_reads) for u in picture.units)} '
        'SAO reads; simulating')
    tracker = Tracker(plan)
    sim = Simulator(plan, tracker, ready, valid, args.seed)
    cycles = sim.run()
    say(f'  {cycles} cycles, {len(plan.static)} static and {len(tracker.found)} tracked violations')
    if detail:
        violations(plan, tracker)
        tables(plan, tracker, sim, cycles)
    else:
        reasons = defaultdict(int)
        for item in plan.static + [entry[1:] for entry in tracker.found]:
            reasons[item[-1].split(',')[0].split(':')[0]] += 1
        for reason, number in sorted(reasons.items()):
            say(f'    {number:>6}  {reason}')
    periods(plan, sim)


def main():
    parser = argparse.ArgumentParser(description='Planning model of the working buffer and its margins')
    parser.add_argument('--width', type=int, default=384)
    parser.add_argument('--height', type=int, default=384)
    parser.add_argument('--plan', choices=('base', 'fixed'), default='fixed',
                        help='the walks and stores without any rule below, or with every recommended one')
    parser.add_argument('--fix', action='append', default=[], choices=sorted(RULES), help='add one rule')
    parser.add_argument('--drop', action='append', default=[], choices=sorted(RULES), help='leave one rule out')
    parser.add_argument('--ready', type=float, default=0.8, help='sink ready share in the stall run')
    parser.add_argument('--valid', type=float, default=0.9, help='source valid share in the stall run')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sizes', action='store_true', help='also run 128x128, 128x384, 384x128 and 320x224')
    args = parser.parse_args()
    rules = ((RECOMMENDED if args.plan == 'fixed' else set()) | set(args.fix)) - set(args.drop)
    for name in sorted(rules):
        say(f'rule {name}: {RULES[name]}')
    run(args, args.width, args.height, rules, 1.0, 1.0, True)
    run(args, args.width, args.height, rules, args.ready, args.valid, False)
    for width, height in ((128, 128), (128, 384), (384, 128), (320, 224)) if args.sizes else ():
        run(args, width, height, rules, 1.0, 1.0, False)


if __name__ == '__main__':
    main()
