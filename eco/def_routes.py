#!/usr/bin/env python3
"""Wiring of some nets of a DEF as the op lines that eco/splice.tcl writes with a wire encoder.

usage: def_routes.py DEF TECH_LEF NETS OUTPUT
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, tech_path, nets_path, output_path = sys.argv[1:]
    wanted = set(open(nets_path).read().split())
    tech_vias = set(re.findall(r'^VIA (\S+)', open(tech_path).read(), re.M))
    lines = open(def_path).read().split('\n')

    block_vias = {}
    inside = False
    for line in lines:
        if line.startswith('VIAS '):
            inside = True
        elif line.startswith('END VIAS'):
            break
        elif inside and line.strip().startswith('- ') and '+ RECT' in line:
            block_vias[line.split()[1]] = [list(box) for box in re.findall(
                r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)]

    routes = {}
    inside = False
    name = None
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
            name = text.split()[1]
            if name in wanted:
                routes[name] = []
        if name in routes and ('+ ROUTED' in text or routes[name]):
            if '+ ROUTED' in text:
                text = text[text.index('+ ROUTED'):]
            routes[name].append(text.rstrip(';'))
    missing = wanted - set(routes)
    if missing:
        raise SystemExit('def_routes.py: no routing of %s in %s' % (sorted(missing)[:5], def_path))

    output = []
    for name in sorted(routes):
        output.append('net {%s}' % name)
        text = re.sub(r'\bMASK \d+\b', '', ' '.join(routes[name]))
        for path in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
            tokens = path.replace('(', ' ( ').replace(')', ' ) ').split()
            if not tokens:
                continue
            output.append('path %s ROUTED' % tokens[0])
            previous = None
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token == '(':
                    close = tokens.index(')', position)
                    values = tokens[position + 1:close]
                    x = previous[0] if values[0] == '*' else int(values[0])
                    y = previous[1] if values[1] == '*' else int(values[1])
                    if len(values) > 2:
                        output.append('point_ext 0 %d %d %s' % (x, y, values[2]))
                    else:
                        output.append('point 0 %d %d' % (x, y))
                    previous = (x, y)
                    position = close + 1
                elif token == 'RECT':
                    output.append('rect %s' % ' '.join(tokens[position + 2:position + 6]))
                    position += 7
                elif token in tech_vias:
                    output.append('tech_via 0 %s' % token)
                    position += 1
                elif token in block_vias:
                    output.append('via 0 %s {%s}' % (token, ' '.join('{%s}' % ' '.join(box) for box in block_vias[token])))
                    position += 1
                else:
                    raise SystemExit('def_routes.py: unread token %s in net %s' % (token, name))
        output.append('end')
    with open(output_path, 'w') as stream:
        stream.write('\n'.join(output) + '\n')
    print('def_routes.py: %d nets written' % len(routes))


if __name__ == '__main__':
    main()
