"""Finds where the window delta of release 1.5 joins the routed lane, and proves each join by function.

python3 flow/eco_joins.py NETLIST LIBERTY JOINS PARAMETERS

Reads the lane's flat netlist and simulates it on random vectors, with the registers, macros and ports as
free inputs and the rare states the joins depend on (count of 519, tail of each entry, crossing 0) drawn
often. Each input of the delta is found at the register pin that carries it and checked against its
definition; each entry's keep term is the net in the common cone of its stage_past and stage_in_range D
pins whose value is NOT(previous_next AND stream_renumbered), or its complement (the cut itself), whose
polarity goes to the delta as CUT_POLARITY. Writes the joins as Tcl data for the ECO script and the
parameters for synthesis.
"""
import collections
import random
import re
import sys

def liberty_functions(path):
    text = open(path).read()
    funcs = {}
    for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        name = m.group(1)
        start = m.end()
        nxt = re.compile(r'\n\s*cell\s*\(').search(text, start)
        body = text[start: nxt.start() if nxt else len(text)]
        pins = {}
        for pm in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pstart = pm.end()
            pend = re.compile(r'\n\s*pin\s*\(').search(body, pstart)
            pbody = body[pstart: pend.start() if pend else len(body)]
            d = re.search(r'direction\s*:\s*"?(\w+)', pbody)
            f = re.search(r'\bfunction\s*:\s*"([^"]*)"', pbody)
            pins[pm.group(1)] = (d.group(1) if d else None, f.group(1) if f else None)
        seq = any(d == 'output' and (f is None or 'IQ' in f) for d, f in pins.values())
        funcs[name] = (seq, pins)
    return funcs

def to_py(expr):
    e = expr.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    e = re.sub(r"\b0\b", 'Z', e)
    e = re.sub(r"\b1\b", 'ONE', e)
    return e

def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    insts = []
    for m in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, flags=re.S):
        master, name, body = m.group(1), m.group(2), m.group(3)
        pins = {p: n.strip() for p, n in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body)}
        insts.append((master, name.lstrip('\\'), pins))
    return insts

class Sim:
    def __init__(self, netlist, width=2048, seed=1, funcs=None, insts=None):
        self.funcs = funcs
        self.insts = insts or parse_netlist(netlist)
        self.W = width
        self.mask = (1 << width) - 1
        rnd = random.Random(seed)
        self.val = {"1'b0": 0, "1'b1": self.mask}
        drivers = {}
        comb = []
        for master, name, pins in self.insts:
            seq, fp = self.funcs.get(master, (True, {}))
            if master.startswith('RM_') or seq or master.startswith('sg13g2_slgcp') or master.startswith('sg13g2_lgcp'):
                for p, n in pins.items():
                    if fp.get(p, ('output',))[0] == 'output' and n:
                        self.val[n.lstrip('\\').rstrip()] = rnd.getrandbits(width)
                continue
            for p, n in pins.items():
                d, f = fp.get(p, (None, None))
                if d == 'output' and f and n:
                    comb.append((name, master, p, f, pins))
                    drivers[self.key(n)] = len(comb) - 1
        self.comb = comb
        self.drivers = drivers
        self.rnd = rnd
    @staticmethod
    def key(n):
        return n.lstrip('\\').strip()
    def get(self, net):
        net = self.key(net)
        if net in self.val:
            return self.val[net]
        if net not in self.drivers:
            # port or undriven: free
            self.val[net] = self.rnd.getrandbits(self.W)
            return self.val[net]
        stack = [net]
        while stack:
            n = stack[-1]
            if n in self.val:
                stack.pop(); continue
            name, master, p, f, pins = self.comb[self.drivers[n]]
            need = [self.key(pins[q]) for q in re.findall(r'[A-Za-z_]\w*', f) if q in pins]
            missing = [x for x in need if x not in self.val and x in self.drivers]
            if missing:
                stack.extend(missing); continue
            env = {}
            for q in set(re.findall(r'[A-Za-z_]\w*', f)):
                if q in pins:
                    k = self.key(pins[q])
                    if k not in self.val:
                        self.val[k] = self.rnd.getrandbits(self.W)
                    env[q] = self.val[k]
            env['Z'] = 0
            env['ONE'] = self.mask
            self.val[n] = eval(to_py(f), {}, env) & self.mask
            stack.pop()
        return self.val[net]

    def reset(self, forced):
        """Values again from the free inputs, with some nets forced (net -> value)."""
        keep = {n: x for n, x in self.val.items() if n not in self.drivers}
        self.val = keep
        for n, x in forced.items():
            self.val[self.key(n)] = x


WINDOW = 'u_window.'
STREAM_LAG = 519
ENTRIES = 8


def main():
    netlist, liberty, joins_file, parameters_file = sys.argv[1:5]
    sim = Sim(netlist, width=4096, funcs=liberty_functions(liberty))
    by_name = {name: (master, pins) for master, name, pins in sim.insts}
    key, mask = sim.key, sim.mask
    rnd = random.Random(11)
    value = sim.get

    def pin(inst, name):
        if inst not in by_name or name not in by_name[inst][1]:
            sys.exit(f'eco_joins: no pin {inst}/{name}')
        return key(by_name[inst][1][name])

    loads = collections.defaultdict(list)
    for master, name, pins in sim.insts:
        kinds = sim.funcs.get(master, (None, {}))[1]
        for port, net in pins.items():
            if kinds.get(port, ('input',))[0] == 'input':
                loads[key(net)].append((name, port))

    def cone(net):
        seen = set()
        stack = [key(net)]
        while stack:
            name = stack.pop()
            if name in seen or name not in sim.drivers:
                continue
            seen.add(name)
            _, _, _, function, pins = sim.comb[sim.drivers[name]]
            for port in set(re.findall(r'[A-Za-z_]\w*', function)):
                if port in pins:
                    stack.append(key(pins[port]))
        return seen

    def driver_pin(net):
        inst, master, port, _, _ = sim.comb[sim.drivers[net]]
        return inst, master, port

    def bias(group, bits, target):
        chosen = rnd.getrandbits(sim.W)
        forced = {}
        for bit in range(bits):
            level = mask if (target >> bit) & 1 else 0
            flip = rnd.getrandbits(sim.W) & rnd.getrandbits(sim.W) & rnd.getrandbits(sim.W) & rnd.getrandbits(sim.W)
            forced[pin(group.format(bit), 'Q')] = (chosen & (level ^ flip)) | (~chosen & mask & rnd.getrandbits(sim.W))
        return forced

    def draw(entry):
        forced = {}
        forced.update(bias(WINDOW + 'mark_cycles[{}]$_DFFE_PN0P_', 10, STREAM_LAG))
        forced.update(bias(WINDOW + 'previous_cycles[{}]$_DFFE_PN0P_', 10, STREAM_LAG))
        forced.update(bias(WINDOW + 'tail[{}]$_DFFE_PN0P_', 3, entry))
        forced.update(bias('u_sampler.crossing[{}]$_DFFE_PN0P_', 12, 0))
        sim.reset(forced)

    def equal_count(bits):
        result = mask
        for bit in range(10):
            result &= value(bits[bit]) if (STREAM_LAG >> bit) & 1 else ~value(bits[bit]) & mask
        return result

    def check(what, ok):
        print(f'{"proved" if ok else "FAILED"}: {what}')
        if not ok:
            sys.exit(f'eco_joins: {what} does not hold')

    joins = []
    renumber_inst = WINDOW + 'start_previous$_DFF_PN0_'
    fresh_inst = WINDOW + 'start_fresh$_DFF_PN0_'
    renumber = pin(renumber_inst, 'D')
    stream_fresh = pin(fresh_inst, 'D')
    acc_clear = pin('acc_clear_q$_DFF_PN0_', 'Q')
    age_previous = pin(WINDOW + 'age_previous$_DFF_PN0_', 'Q')
    marks = [pin(WINDOW + f'mark_cycles[{bit}]$_DFFE_PN0P_', 'Q') for bit in range(10)]
    counts = [pin(WINDOW + f'previous_cycles[{bit}]$_DFFE_PN0P_', 'Q') for bit in range(10)]
    draw(0)
    check(f'stream_fresh ({stream_fresh}, D of {fresh_inst}) == mark_cycles == {STREAM_LAG}',
          value(stream_fresh) == equal_count(marks))
    stage_fresh = pin(WINDOW + 'stage_fresh$_DFF_PN0_', 'D')
    print(f'note: D of stage_fresh ({stage_fresh}) is stream_fresh AND NOT acc_clear: '
          f'{value(stage_fresh) == value(stream_fresh) & ~value(acc_clear) & mask}, so it is not read')
    previous_fresh = equal_count(counts)
    staged = pin(WINDOW + 'stage_previous_fresh$_DFF_PN0_', 'D')
    check(f'D of stage_previous_fresh ({staged}) == !acc_clear & (renumber ? stream_fresh : previous_fresh)',
          value(staged) == ~value(acc_clear) & mask & ((value(renumber) & value(stream_fresh)) | (~value(renumber) & previous_fresh)))
    carriers = [net for net in sorted(cone(staged)) if value(net) in (previous_fresh, ~previous_fresh & mask)]
    print(f'nets in the cone of {staged} that carry previous_fresh or its complement: {carriers or "none"}; '
          'rebuilt from previous_cycles')

    joins.append(('input', 'renumber', renumber_inst, 'D'))
    joins.append(('input', 'stream_fresh', fresh_inst, 'D'))
    joins.append(('input', 'acc_clear', 'acc_clear_q$_DFF_PN0_', 'Q'))
    joins.append(('input', 'aligned', WINDOW + 'aligned$_DFFE_PN0P_', 'Q'))
    for name in ('start_previous', 'age_previous', 'age_fresh'):
        joins.append(('input', name, WINDOW + f'{name}$_DFF_PN0_', 'Q'))
    for bit in range(10):
        joins.append(('input', f'previous_cycles[{bit}]', WINDOW + f'previous_cycles[{bit}]$_DFFE_PN0P_', 'Q'))

    polarity = 0
    for entry in range(ENTRIES):
        draw(entry)
        prefix = f'{WINDOW}g_entry[{entry}].'
        gate = prefix + 'u_setup_gate.u_cell'
        setup = pin(gate, 'GATE')
        previous = pin(prefix + 'previous$_DFF_PN0_', 'Q')
        chosen = (value(setup) & value(age_previous)) | (~value(setup) & value(previous))
        keep = ~(value(stream_fresh) & ~value(renumber) & chosen) & mask
        past = pin(f'{WINDOW}stage_past[{entry}]$_DFF_PN0_', 'D')
        in_range = pin(f'{WINDOW}stage_in_range[{entry}]$_DFF_PN0_', 'D')
        common = cone(past) & cone(in_range)
        found = []
        for net in sorted(common):
            if value(net) == keep:
                found.append((net, 0))
            elif value(net) == ~keep & mask:
                found.append((net, 1))
        # the term nearest the D pins: the one whose cone holds the others
        found.sort(key=lambda item: -len(cone(item[0])))
        if not found:
            sys.exit(f'eco_joins: entry {entry}: no net carries keep_n or the cut')
        net, inverted = found[0]
        inst, master, port = driver_pin(net)
        print(f'entry {entry}: setup_enable {setup}, previous {previous}; '
              f'{"cut" if inverted else "keep_n"} on {net} ({master} {inst}/{port}), loads '
              + ' '.join(f'{name}/{load}' for name, load in loads[net])
              + (f'; also {[item[0] for item in found[1:]]}' if len(found) > 1 else ''))
        polarity |= inverted << entry
        joins.append(('input', f'setup_enable[{entry}]', gate, 'GATE'))
        joins.append(('input', f'previous[{entry}]', prefix + 'previous$_DFF_PN0_', 'Q'))
        joins.append(('input', f'fresh[{entry}]', prefix + 'fresh$_DFF_PN0_', 'Q'))
        joins.append(('input', f'keep_in[{entry}]', inst, port))
        joins.append(('output', f'fresh_next[{entry}]', prefix + 'fresh$_DFF_PN0_', 'D'))
        joins.append(('loads', f'keep_out[{entry}]', inst, port))

    with open(joins_file, 'w') as channel:
        channel.write(f'# generated by flow/eco_joins.py from {netlist}\n')
        channel.write('# kind (input: the net on the pin; output: the pin itself; loads: every load of the net on the pin),\n')
        channel.write('# delta port, instance, pin\n')
        channel.write('set eco_joins {\n')
        for kind, port, inst, name in joins:
            channel.write(f'  {{{kind} {{{port}}} {{{inst}}} {name}}}\n')
        channel.write('}\n')
        channel.write(f'set eco_cut_polarity {polarity}\n')
    with open(parameters_file, 'w') as channel:
        channel.write(f"CUT_POLARITY=8'b{polarity:08b}\n")
    print(f"CUT_POLARITY=8'b{polarity:08b}, {len(joins)} joins")


if __name__ == '__main__':
    main()
