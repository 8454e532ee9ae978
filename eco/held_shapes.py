#!/usr/bin/env python3
"""Wiring of the held nets near the patched nets' guides, as obstructions for the router of the patched nets.

usage: held_shapes.py DEF TECH_LEF ROUTED_NETS GUIDES OUTPUT

DEF is the patched database written as DEF. ROUTED_NETS lists the nets that the router may route, one a line.
GUIDES holds their global-route guides as lines 'LAYER X1 Y1 X2 Y2' in database units. OUTPUT gets one line
'LAYER X1 Y1 X2 Y2 NET' for each wire, via or patch of another net, on any layer, that lies over a guide grown by
MARGIN.
"""

import re
import sys

MARGIN = 3000
CELL = 5000


def read_tech(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == 'WIDTH' and layer and via is None:
            widths.setdefault(layer, round(float(words[1]) * 1000))
        elif words[0] == 'END' and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == 'VIA' and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == 'LAYER':
            via_layer = words[1].rstrip(';')
        elif via and words[0] == 'RECT':
            values = [round(float(value) * 1000) for value in words[1:5]]
            vias[via].append((via_layer, *values))
        elif via and words[0] == 'END' and len(words) > 1 and words[1] == via:
            via = None
    return widths, vias


def read_def_vias(lines):
    vias = {}
    inside = False
    for line in lines:
        if line.startswith('VIAS '):
            inside = True
            continue
        if line.startswith('END VIAS'):
            break
        if inside and line.strip().startswith('- ') and '+ RECT' in line:
            name = line.split()[1]
            vias[name] = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                          re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)]
    return vias


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    def_path, tech_path, nets_path, guides_path, output_path = sys.argv[1:]
    widths, vias = read_tech(tech_path)
    routed = set(open(nets_path).read().split())
    if not routed:
        raise SystemExit('held_shapes.py: no net to route in %s' % nets_path)

    # guides on a grid of cells, by layer
    grid = {}
    guides = 0
    for line in open(guides_path):
        words = line.split()
        if not words:
            continue
        layer = words[0]
        x1, y1, x2, y2 = (int(value) for value in words[1:5])
        box = (x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN)
        for gx in range(box[0] // CELL, box[2] // CELL + 1):
            for gy in range(box[1] // CELL, box[3] // CELL + 1):
                grid.setdefault((gx, gy), []).append(box)
        guides += 1
    if not guides:
        raise SystemExit('held_shapes.py: no guide in %s' % guides_path)

    # the router leaves the guides by up to a gcell or so: in r14's second database eco_3_Y ended a via 510 nm
    # beyond its nearest guide, end to end with a held M5 wire that the old margin of 500 nm had left out, which
    # sign-off's routing check read as spacing and end-of-line violations; the margin is now 3 um
    # a shape on any layer over a guide is held: the router lands vias between two guided layers on the one
    # between them, which has no guide there (run r14's first database shorted such a landing on M3 to a held M3
    # wire that this test, by the guide's own layer, had left out)
    def touches(layer, x1, y1, x2, y2):
        for gx in range(x1 // CELL, x2 // CELL + 1):
            for gy in range(y1 // CELL, y2 // CELL + 1):
                for box in grid.get((gx, gy), ()):
                    if box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3]:
                        return True
        return False

    lines = open(def_path).read().split('\n')
    vias.update(read_def_vias(lines))
    shapes = []
    nets = 0
    inside = False
    name = None
    routing = False
    statement = []

    def flush(name, statement):
        text = ' '.join(statement)
        text = re.sub(r'\bMASK \d+\b', '', text)
        for path in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b', text)[1:]:
            tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
            if not tokens:
                continue
            layer = tokens[0]
            width = widths.get(layer)
            position = 1
            previous = None
            while position < len(tokens):
                token = tokens[position]
                if token == '(':
                    close = tokens.index(')', position)
                    values = tokens[position + 1:close]
                    x = previous[0] if values[0] == '*' else int(values[0])
                    y = previous[1] if values[1] == '*' else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    if previous is not None and width is not None:
                        half = width // 2
                        start = previous[2] if previous[2] is not None else half
                        end = extension if extension is not None else half
                        if previous[1] == y:
                            low, high = sorted(((previous[0], start), (x, end)))
                            shapes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half, name))
                        else:
                            low, high = sorted(((previous[1], start), (y, end)))
                            shapes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1], name))
                    previous = (x, y, extension)
                    position = close + 1
                elif token == 'RECT':
                    values = [int(value) for value in tokens[position + 2:position + 6]]
                    shapes.append((layer, previous[0] + values[0], previous[1] + values[1],
                                   previous[0] + values[2], previous[1] + values[3], name))
                    position += 7
                elif token in vias:
                    for via_layer, x1, y1, x2, y2 in vias[token]:
                        shapes.append((via_layer, previous[0] + x1, previous[1] + y1,
                                       previous[0] + x2, previous[1] + y2, name))
                    position += 1
                elif token in ('VIRTUAL', 'SHIELD', 'STYLE', 'TAPER', 'TAPERRULE'):
                    previous = None
                    position += 1
                else:
                    raise SystemExit('held_shapes.py: unread token %s in net %s' % (token, name))

    for line in lines:
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith('- '):
            if name is not None and name not in routed and statement:
                flush(name, statement)
                nets += 1
            name = text.split()[1]
            statement = []
            routing = False
        for key in ('+ ROUTED', '+ FIXED', '+ COVER'):
            if key in text:
                routing = True
                text = text[text.index(key):]
                break
        if routing:
            statement.append(text.rstrip(';'))
    if name is not None and name not in routed and statement:
        flush(name, statement)
        nets += 1
    if not nets:
        raise SystemExit('held_shapes.py: no routed net in %s' % def_path)

    near = sorted(set(shape for shape in shapes if touches(*shape[:5])))
    with open(output_path, 'w') as stream:
        for shape in near:
            stream.write('%s %d %d %d %d %s\n' % shape)
    print('held_shapes.py: %d shapes of %d held nets, %d of them near the %d guides'
          % (len(shapes), nets, len(near), guides))


if __name__ == '__main__':
    main()
