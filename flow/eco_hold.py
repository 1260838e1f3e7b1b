"""Holds the wiring of every net that an ECO does not change, for a route of the changed nets alone.

python3 flow/eco_hold.py special EDIT.def CHANGED_NETS TECH.lef SCRATCH.def
python3 flow/eco_hold.py release EDIT.def CELL.lef ROUTE.log CHANGED_NETS
python3 flow/eco_hold.py splice EDIT.def ROUTED.def CHANGED_NETS FINAL.def

The router moves the wires of nets next to the ones it routes, whatever their wire type. special writes a
scratch DEF in which every routed net outside CHANGED_NETS is a special net, with its wires as special wiring
of the layers' default width and half-width end extensions (those of regular wiring) and its patches as
special rectangles; the router routes only the changed nets around them. Where a held wire shuts a pin of the
changed nets in (the router's DRT-0074 and DRT-0073), release adds the held nets with a wire or via of Metal1
to Metal2 over that pin's cell, grown by half a micron, to CHANGED_NETS, and the route is run again. splice
puts the routed nets of the scratch DEF into the edited DEF, whose other nets keep their wiring as it was.
"""
import re
import sys


def sections(text):
    nets = re.search(r'\nNETS (\d+) ;\n(.*?)\nEND NETS', text, flags=re.S)
    return nets


def statements(body):
    parts = [part.strip() for part in re.split(r';\s*\n', body + '\n')]
    return [part.rstrip(';').rstrip() for part in parts if part.startswith('-')]


def net_name(statement):
    return statement.split()[1]


def layer_widths(lef):
    widths = {}
    for name, body in re.findall(r'\nLAYER (\S+)\s*\n(.*?)\nEND \1', open(lef).read(), flags=re.S):
        if re.search(r'TYPE\s+ROUTING', body):
            width = re.search(r'\n\s*WIDTH\s+([\d.]+)\s*;', body)
            if width:
                widths[name] = float(width.group(1))
    return widths


def to_special(statement, widths, dbu):
    """A regular net statement as a special one: connections and USE kept, wiring rewritten."""
    head, _, wiring = statement.partition('+ ROUTED')
    words = wiring.split()
    paths = []
    i = 0
    while i < len(words):
        if words[i] == 'NEW':
            i += 1
            continue
        if words[i] == '+':
            # a property after the wiring (USE and the like), kept with the head
            head = head + ' ' + ' '.join(words[i:])
            break
        layer = words[i]
        i += 1
        points = []
        via = None
        rect = None
        while i < len(words) and words[i] not in ('NEW', '+'):
            if words[i] == '(':
                close = words.index(')', i)
                points.append(words[i + 1:close])
                i = close + 1
            elif words[i] == 'RECT':
                rect = words[i + 2:i + 6]
                i += 7
            else:
                via = words[i]
                i += 1
        paths.append((layer, points, via, rect))
    width = {name: int(round(value * dbu)) for name, value in widths.items()}
    out = []
    for layer, points, via, rect in paths:
        resolved = []
        for point in points:
            x = point[0] if point[0] != '*' else resolved[-1][0]
            y = point[1] if point[1] != '*' else resolved[-1][1]
            resolved.append((x, y, point[2] if len(point) > 2 else None))
        if rect:
            x, y = int(resolved[0][0]), int(resolved[0][1])
            x0, y0, x1, y1 = (int(value) for value in rect)
            # the reader takes no special rectangle that is odd both ways; the scratch copy is only an obstacle
            # and grows by one step of the manufacturing grid, while the final layout keeps the patch as it was
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 5
            out.append(f'+ RECT {layer} ( {x + x0} {y + y0} ) ( {x + x1} {y + y1} )')
            continue
        if len(resolved) >= 2:
            w = width[layer]
            text = ' '.join(f'( {x} {y} {ext if ext is not None else w // 2} )' for x, y, ext in resolved)
            out.append(f'{layer} {w} {text}' + (f' {via}' if via else ''))
        elif via:
            x, y, _ = resolved[0]
            out.append(f'{layer} 0 ( {x} {y} ) {via}')
    routed = [path for path in out if not path.startswith('+ RECT')]
    rects = [path for path in out if path.startswith('+ RECT')]
    text = head.rstrip()
    if routed:
        text += '\n      + ROUTED ' + '\n      NEW '.join(routed)
    for rect in rects:
        text += '\n      + ROUTED ' + rect
    return text


def special(edit, changed_file, lef, scratch):
    text = open(edit).read()
    changed = set(line.strip() for line in open(changed_file) if line.strip())
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    widths = layer_widths(lef)
    nets = sections(text)
    kept, held = [], []
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        plain = name.replace('\\', '')
        if '+ ROUTED' in statement and name not in changed and plain not in changed:
            held.append(to_special(statement, widths, dbu))
        else:
            kept.append(statement)
    specials = re.search(r'\nSPECIALNETS (\d+) ;\n(.*?)\nEND SPECIALNETS', text, flags=re.S)
    special_body = specials.group(2).rstrip() + '\n' + ''.join(f'    {statement} ;\n' for statement in held)
    count = int(specials.group(1)) + len(held)
    text = (text[:specials.start()] + f'\nSPECIALNETS {count} ;\n{special_body}END SPECIALNETS'
            + text[specials.end():nets.start()] + f'\nNETS {len(kept)} ;\n'
            + ''.join(f'    {statement} ;\n' for statement in kept) + 'END NETS' + text[nets.end():])
    open(scratch, 'w').write(text)
    print(f'{len(held)} nets held as special, {len(kept)} left to the router')


def splice(edit, routed, changed_file, final):
    text = open(edit).read()
    changed = set(line.strip() for line in open(changed_file) if line.strip())
    new = {}
    for statement in statements(sections(open(routed).read()).group(2)):
        new[net_name(statement)] = statement
    nets = sections(text)
    out = []
    spliced = 0
    for statement in statements(nets.group(2)):
        name = net_name(statement)
        if name in changed or name.replace('\\', '') in changed:
            if name not in new:
                sys.exit(f'eco_hold: the scratch route has no net {name}')
            statement = new[name]
            spliced += 1
        out.append(statement)
    text = (text[:nets.start()] + f'\nNETS {len(out)} ;\n' + ''.join(f'    {statement} ;\n' for statement in out)
            + 'END NETS' + text[nets.end():])
    open(final, 'w').write(text)
    print(f'{spliced} routed nets spliced into {final}')


def release(edit, cell_lef, log, changed_file):
    text = open(edit).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    sizes = {name: (float(w), float(h)) for name, w, h in
             re.findall(r'\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)', open(cell_lef).read(), flags=re.S)}
    shut = set(re.findall(r'No access point for (\S+)/\S+ \(', open(log).read()))
    if not shut:
        sys.exit('eco_hold: the route log names no pin without access')
    boxes = []
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, flags=re.S).group(1)
    for name, master, x, y, orient in re.findall(r'-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', components):
        if name.replace('\\', '') in {pin.replace('\\', '') for pin in shut}:
            width, height = sizes[master]
            grow = dbu // 2
            boxes.append((int(x) - grow, int(y) - grow, int(x) + int(width * dbu) + grow, int(y) + int(height * dbu) + grow))
    changed = [line.strip() for line in open(changed_file) if line.strip()]
    known = set(changed)
    added = []
    for statement in statements(sections(text).group(2)):
        name = net_name(statement)
        if name in known or '+ ROUTED' not in statement:
            continue
        for line in statement.split('\n'):
            found = re.search(r'(?:ROUTED|NEW) (Metal[123])\s+(.*)', line)
            if not found:
                continue
            points = []
            for x, y in re.findall(r'\( (\S+) (\S+)', found.group(2).split('RECT')[0]):
                x = points[-1][0] if x == '*' else int(x)
                y = points[-1][1] if y == '*' else int(y)
                points.append((x, y))
            if not points:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            # the wire with its width, or the via and its enclosure, a few hundred database units round
            reach = 400
            box = (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach)
            if any(box[0] <= x1 and x0 <= box[2] and box[1] <= y1 and y0 <= box[3] for x0, y0, x1, y1 in boxes):
                added.append(name)
                break
    with open(changed_file, 'a') as channel:
        for name in added:
            channel.write(name + '\n')
    print(f'{len(shut)} cells with a pin shut in, {len(added)} held nets released: {" ".join(added)}')


if __name__ == '__main__':
    if sys.argv[1] == 'special':
        special(*sys.argv[2:6])
    elif sys.argv[1] == 'release':
        release(*sys.argv[2:6])
    elif sys.argv[1] == 'splice':
        splice(*sys.argv[2:6])
    else:
        sys.exit(__doc__)
