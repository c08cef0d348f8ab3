#!/usr/bin/env python3
# Unit list and store choices for the scheduler testbench

import argparse
import os
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import buffer_plan  # noqa: E402


def sequence(sizes):
    # Number the units of all pictures in one count, as the pipeline runs on from one picture into the next
    units, pictures = [], []
    for width, height in sizes:
        picture = buffer_plan.Picture(width, height)
        for unit in picture.units:
            unit.k += len(units)
            unit.cx, unit.cy = unit.X // 128, unit.Y // 128
            unit.first = unit.ctu == 0
            unit.last = unit.ctu == picture.units[-1].ctu
        units += picture.units
        pictures.append(picture)
    return units, pictures


def allocate(units):
    # Let the planning model take the first free store of each kind over the whole sequence
    plan = buffer_plan.Plan.__new__(buffer_plan.Plan)
    plan.pic = SimpleNamespace(units=units)
    plan.fix = buffer_plan.RECOMMENDED
    plan.static = []
    plan.allocate()
    if plan.static:
        raise SystemExit(f'planning model: {plan.static}')
    return plan


def releases(plan, units):
    # Event that frees each store: P for the end of a unit's passes, S for the end of its SAO
    edge, slot, row = {}, {}, {}
    for u in units:
        if u.k in plan.estore:
            if u.right:
                consumer = u.right_unit
                kept = plan.kept_in_edge_store(consumer) and consumer.ux == 0
                edge[u.k] = (consumer.k, 'S' if kept else 'P')
            else:
                edge[u.k] = (u.k, 'S')
        if u.k in plan.slot:
            slot[u.k] = (u.right_unit.k, 'S')
        if u.k in plan.tstore:
            row[u.k] = (u.down.k, 'S')
    return edge, slot, row


def main():
    parser = argparse.ArgumentParser(description='Write the units and store choices of a picture sequence')
    parser.add_argument('--out', required=True)
    parser.add_argument('sizes', nargs='+', help='pictures as WxH, in stream order')
    args = parser.parse_args()
    sizes = [tuple(int(v) for v in size.split('x')) for size in args.sizes]
    units, pictures = sequence(sizes)
    plan = allocate(units)
    edge, slot, row = releases(plan, units)
    with open(args.out, 'w') as out:
        out.write(f'{len(pictures)} {len(units)}\n')
        for picture in pictures:
            out.write(f'{picture.W} {picture.H} {len(picture.units)}\n')
        for u in units:
            kept = plan.kept_in_edge_store(u)
            fields = [
                u.cx, u.cy, u.ux, u.uy, u.X, u.Y,
                -(-u.w // 8), u.h // 4, -(-u.w // 16), u.h // 8,
                u.k % 2, int(u.left is not None), int(u.right), int(u.Y == 0), int(u.below), int(u.ctu_below),
                int(kept),
                plan.estore.get(u.k, 0),
                plan.estore[u.left.k] if u.left is not None else 0,
                plan.deferred_store(u) if kept else 0,
                plan.slot.get(u.k, 0),
                plan.slot[u.left.k] if u.left is not None else 0,
                plan.row_store(u) if (u.below or u.uy == 1) else 0,
                int(u.ctu_last), int(u.ctu_last and u.last), int(u.first),
                int(u.k in plan.estore), edge.get(u.k, (0, 'P'))[0], int(edge.get(u.k, (0, 'P'))[1] == 'S'),
                int(u.k in plan.slot), slot.get(u.k, (0, 'S'))[0],
                int(u.k in plan.tstore), row.get(u.k, (0, 'S'))[0],
                u.left.k if u.left is not None else -1, u.up.k if u.up is not None else -1,
            ]
            out.write(' '.join(str(v) for v in fields) + '\n')
    counts = (len(set(plan.estore.values())), len(set(plan.slot.values())), len(set(plan.tstore.values())))
    print(f'scheduler plan: {len(pictures)} pictures, {len(units)} units, stores used: '
          f'{counts[0]} edge, {counts[1]} slots, {counts[2]} row, written to {args.out}', flush=True)


if __name__ == '__main__':
    main()
