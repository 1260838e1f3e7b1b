"""Which metal and via layers an ECO changed: the routed wiring of each net in two DEF files, shape by shape.

python3 flow/eco_layers.py START.def FINAL.def REROUTED_NETS REPORT

Each net's wiring is read as shapes on a layer: a wire segment (layer, width class, start, end), a patch (layer,
rectangle) or a via at a point, whose cut layer is its name's first part (Via1 to Via4, TopVia1 and 2). Shapes
are compared as sets per net and per layer. Nets outside the list of rerouted nets must be unchanged; the
report gives, per layer, the shapes that the rerouted nets lost and gained, and any other net that changed.
"""
import collections
import re
import sys


def via_layer(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r'((?:Top)?Via\d)', name, flags=re.I)
    return match.group(1) if match else name


def read_wiring(path):
    text = open(path).read()
    vias = {}
    block = re.search(r'\nVIAS \d+ ;(.*?)\nEND VIAS', text, flags=re.S)
    if block:
        for name, body in re.findall(r'-\s+(\S+)(.*?);', block.group(1), flags=re.S):
            cut = re.search(r'\+ LAYERS \S+ (\S+) \S+', body)
            vias[name] = cut.group(1) if cut else via_layer(name, {})
    wiring = {}
    for section in ('SPECIALNETS', 'NETS'):
        found = re.search(rf'\n{section} \d+ ;(.*?)\nEND {section}', text, flags=re.S)
        if not found:
            continue
        for statement in found.group(1).split(';'):
            statement = statement.strip()
            if not statement.startswith('-'):
                continue
            words = statement.split()
            name = words[1]
            shapes = set()
            layer = None
            width = ''
            point = None
            i = 2
            while i < len(words):
                word = words[i]
                if word in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
                    layer = words[i + 1]
                    i += 2
                    width = ''
                    point = None
                    if section == 'SPECIALNETS' and i < len(words) and re.fullmatch(r'\d+', words[i]):
                        width = words[i]
                        i += 1
                    continue
                if word == '(' and layer:
                    x, y = words[i + 1], words[i + 2]
                    extension = ''
                    i += 3
                    if words[i] != ')':
                        extension = words[i]
                        i += 1
                    i += 1
                    x = point[0] if x == '*' and point else x
                    y = point[1] if y == '*' and point else y
                    new = (x, y)
                    if point is not None and new != point:
                        shapes.add((layer, 'wire', width, min(point, new), max(point, new), extension))
                    point = new
                    continue
                if word == 'RECT' and layer:
                    rect = tuple(words[i + 2:i + 6])
                    shapes.add((layer, 'rect', point, rect))
                    i += 7
                    continue
                if layer and point is not None and re.match(r'[A-Za-z]\w*$', word) and word not in ('SHAPE', 'STYLE', 'VIRTUAL', 'MASK'):
                    if word in ('USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'NONDEFAULTRULE', 'TAPER', 'TAPERRULE'):
                        layer = None
                        i += 1
                        continue
                    shapes.add((via_layer(word, vias), 'via', word, point))
                    i += 1
                    continue
                if word == '+' and i + 1 < len(words) and words[i + 1] not in ('ROUTED', 'FIXED', 'COVER'):
                    layer = None
                i += 1
            wiring[(section, name)] = shapes
    return wiring


def main():
    start_path, final_path, rerouted_path, report_path = sys.argv[1:5]
    start = read_wiring(start_path)
    final = read_wiring(final_path)
    rerouted = set(line.strip() for line in open(rerouted_path) if line.strip())
    lost = collections.Counter()
    gained = collections.Counter()
    others = collections.Counter()
    other_nets = []
    for key in sorted(set(start) | set(final)):
        before = start.get(key, set())
        after = final.get(key, set())
        if before == after:
            continue
        name = key[1].replace('\\', '')
        if name in rerouted or key[1] in rerouted:
            for shape in before - after:
                lost[shape[0]] += 1
            for shape in after - before:
                gained[shape[0]] += 1
        else:
            other_nets.append(key[1])
            for shape in before ^ after:
                others[shape[0]] += 1
    layers = sorted(set(lost) | set(gained) | set(others))
    with open(report_path, 'w') as channel:
        channel.write(f'{"layer":10s} {"lost":>8s} {"gained":>8s} {"other nets":>10s}\n')
        for layer in layers:
            channel.write(f'{layer:10s} {lost[layer]:8d} {gained[layer]:8d} {others[layer]:10d}\n')
        channel.write(f'layers changed: {" ".join(layers) if layers else "none"}\n')
        channel.write(f'nets outside the rerouted list with changed wiring: {len(other_nets)}\n')
        for name in other_nets[:50]:
            channel.write(f'  {name}\n')
    print(open(report_path).read())


if __name__ == '__main__':
    main()
