#!/usr/bin/env python3
"""Shorts between the wires that the ECO's route stage spliced in and the other nets' wires.

usage: spliced_shorts.py DEF TECH_LEF ROUTED_NETS GUIDES

DEF is the spliced database written as DEF, ROUTED_NETS the nets that the route stage routed (e2_routed_nets.txt),
and GUIDES their guides (e2_guides.txt). The route session saw the other nets' wires only as the obstructions that
held_shapes.py gave it, so a shape that it missed can be shorted without a router violation: sign-off's lvs found
six in r14's first database. held_shapes.py gives the other nets' shapes over the guides, and, run with the other
nets as its routed list, the routed nets' own shapes; any two shapes of different nets on one layer that overlap or
touch are a short. Prints 'pass spliced shorts' or 'FAIL spliced shorts' and exits 1 on a short or an unread input.
"""

import os
import subprocess
import sys
import tempfile


def shapes(path):
    found = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6:
            raise SystemExit('FAIL spliced shorts: %s:%d is not LAYER X1 Y1 X2 Y2 NET' % (path, number))
        found.append((words[0], *(int(value) for value in words[1:5]), words[5]))
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, tech_path, nets_path, guides_path = sys.argv[1:]
    here = os.path.dirname(os.path.abspath(__file__))
    routed = set(open(nets_path).read().split())
    if not routed:
        raise SystemExit('FAIL spliced shorts: no routed net in %s' % nets_path)
    names = set()
    inside = False
    for line in open(def_path):
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            break
        elif inside and line.strip().startswith('- '):
            names.add(line.split()[1])
    if not routed <= names:
        raise SystemExit('FAIL spliced shorts: %s lacks routed nets %s' % (def_path, sorted(routed - names)[:5]))
    with tempfile.TemporaryDirectory() as folder:
        others = os.path.join(folder, 'others.txt')
        with open(others, 'w') as stream:
            stream.write('\n'.join(sorted(names - routed)) + '\n')
        held, own = os.path.join(folder, 'held.txt'), os.path.join(folder, 'own.txt')
        for listed, output in ((nets_path, held), (others, own)):
            result = subprocess.run([sys.executable, os.path.join(here, 'held_shapes.py'), def_path, tech_path, listed,
                                     guides_path, output], capture_output=True, text=True)
            if result.returncode:
                raise SystemExit('FAIL spliced shorts: held_shapes.py stopped: %s' % (result.stdout + result.stderr)[-400:])
        held_shapes, own_shapes = shapes(held), shapes(own)
    if not own_shapes:
        raise SystemExit('FAIL spliced shorts: the routed nets have no shape over their guides')

    cell = 5000
    grid = {}
    for shape in held_shapes:
        for gx in range(shape[1] // cell, shape[3] // cell + 1):
            for gy in range(shape[2] // cell, shape[4] // cell + 1):
                grid.setdefault((shape[0], gx, gy), []).append(shape)
    shorts = set()
    for shape in own_shapes:
        layer, x1, y1, x2, y2, name = shape
        for gx in range(x1 // cell, x2 // cell + 1):
            for gy in range(y1 // cell, y2 // cell + 1):
                for other in grid.get((layer, gx, gy), ()):
                    if other[5] != name and other[1] <= x2 and x1 <= other[3] and other[2] <= y2 and y1 <= other[4]:
                        shorts.add((name, other[5], layer, max(x1, other[1]), max(y1, other[2])))
    if shorts:
        print('FAIL spliced shorts: %d shapes of the routed nets touch other nets' % len(shorts))
        for name, other, layer, x, y in sorted(shorts)[:10]:
            print('  %s to %s on %s at %.3f %.3f um' % (name, other, layer, x / 1000.0, y / 1000.0))
        sys.exit(1)
    print('pass spliced shorts: %d shapes of %d routed nets, none touches the %d shapes of other nets over their guides'
          % (len(own_shapes), len(routed), len(held_shapes)))


if __name__ == '__main__':
    main()
