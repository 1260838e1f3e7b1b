"""Finds where release 1.7's new logic joins release 1.6's routed lane, and proves each join by function.

python3 flow/eco_joins.py NETLIST LIBERTY JOINS PARAMETERS PAST

Reads the lane's flat netlist and simulates it on random vectors, with the registers, macros and ports as
free inputs and the rare states that the joins depend on (a count of 518 or 519, the stream's mark, the chain
flags, the status word's address) drawn often. Each input of the new logic is found at the register pin that
carries it, or as the net at a named pin of the cell that drives a register's D pin, and checked against its
definition in the RTL. A join found in the other polarity sets its bit of the parameters, which the new logic
takes. Writes the joins as Tcl data for the ECO stage and the parameters for synthesis.
"""
import collections
import random
import re
import sys

ENTRIES = 8
STREAM_LAG = 519
STATUS_WORD = 6
OPEN = 2
WINDOW = 'u_window.'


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
    """Bit-parallel evaluation of the combinational cells, registers and macros as free inputs."""

    def __init__(self, insts, funcs, width, seed):
        self.funcs = funcs
        self.insts = insts
        self.width = width
        self.mask = (1 << width) - 1
        self.rnd = random.Random(seed)
        self.val = {"1'b0": 0, "1'b1": self.mask}
        self.comb = []
        self.drivers = {}
        for master, name, pins in insts:
            seq, kinds = funcs.get(master, (True, {}))
            if master.startswith('RM_') or seq or 'gcp' in master:
                continue
            for port, net in pins.items():
                direction, function = kinds.get(port, (None, None))
                if direction == 'output' and function and net:
                    self.comb.append((name, master, port, function, pins))
                    self.drivers[self.key(net)] = len(self.comb) - 1

    @staticmethod
    def key(net):
        return net.lstrip('\\').strip()

    def get(self, net):
        net = self.key(net)
        if net in self.val:
            return self.val[net]
        if net not in self.drivers:
            self.val[net] = self.rnd.getrandbits(self.width)
            return self.val[net]
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.val:
                stack.pop()
                continue
            _, _, _, function, pins = self.comb[self.drivers[name]]
            ports = set(re.findall(r'[A-Za-z_]\w*', function)) & set(pins)
            missing = [self.key(pins[p]) for p in ports
                       if self.key(pins[p]) not in self.val and self.key(pins[p]) in self.drivers]
            if missing:
                stack.extend(missing)
                continue
            env = {'Z': 0, 'ONE': self.mask}
            for port in ports:
                k = self.key(pins[port])
                if k not in self.val:
                    self.val[k] = self.rnd.getrandbits(self.width)
                env[port] = self.val[k]
            self.val[name] = eval(to_py(function), {}, env) & self.mask
            stack.pop()
        return self.val[net]

    def draw(self, forced):
        self.val = {"1'b0": 0, "1'b1": self.mask}
        for net, value in forced.items():
            self.val[self.key(net)] = value


def main():
    netlist, liberty, joins_file, parameters_file, past_file = sys.argv[1:6]
    insts = parse_netlist(netlist)
    sim = Sim(insts, liberty_functions(liberty), 4096, 17)
    by_name = {name: (master, pins) for master, name, pins in insts}
    key, mask, rnd = sim.key, sim.mask, random.Random(23)

    def pin(inst, port):
        if inst not in by_name or port not in by_name[inst][1]:
            sys.exit(f'eco_joins: no pin {inst}/{port}')
        return key(by_name[inst][1][port])

    def flop(name):
        for suffix in ('$_DFF_PN0_', '$_DFFE_PN0P_'):
            if name + suffix in by_name:
                return name + suffix
        sys.exit(f'eco_joins: no register {name}')

    def q(name):
        return pin(flop(name), 'Q')

    def driver(net):
        if net not in sim.drivers:
            sys.exit(f'eco_joins: {net} has no combinational driver')
        inst, master, _, _, pins = sim.comb[sim.drivers[net]]
        return inst, master, pins

    def driver_cell(net):
        if net not in sim.drivers:
            sys.exit(f'eco_joins: {net} has no combinational driver')
        inst, master, _, function, pins = sim.comb[sim.drivers[net]]
        return inst, master, function, pins

    def inputs_of(function, pins):
        return sorted(set(re.findall(r'[A-Za-z_]\w*', function)) & set(pins))

    def evaluate(function, pins, override):
        env = {'Z': 0, 'ONE': mask}
        for port in inputs_of(function, pins):
            env[port] = override[port] if port in override else sim.get(key(pins[port]))
        return eval(to_py(function), {}, env) & mask

    def leaves(net):
        """registers and ports that the combinational cone of NET reads"""
        seen, found, stack = set(), set(), [key(net)]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name not in sim.drivers:
                found.add(name)
                continue
            _, _, _, function, pins = sim.comb[sim.drivers[name]]
            for port in set(re.findall(r'[A-Za-z_]\w*', function)) & set(pins):
                stack.append(key(pins[port]))
        return found

    def cone(net):
        """the combinational nets that drive NET"""
        seen, stack = set(), [key(net)]
        while stack:
            name = stack.pop()
            if name in seen or name not in sim.drivers:
                continue
            seen.add(name)
            _, _, _, function, pins = sim.comb[sim.drivers[name]]
            for port in set(re.findall(r'[A-Za-z_]\w*', function)) & set(pins):
                stack.append(key(pins[port]))
        return seen

    def buffer_copies(net):
        """NET and the nets that buffers drive from it"""
        copies = [key(net)]
        for copy in copies:
            for master, inst, pins in insts:
                if master.startswith('sg13g2_buf_') and key(pins.get('A', '')) == copy and key(pins['X']) not in copies:
                    copies.append(key(pins['X']))
        return copies

    def logic_loads(net):
        found = []
        for master, inst, pins in insts:
            if master.startswith('sg13g2_sdf') or master.startswith('sg13g2_buf_') or master.startswith('RM_'):
                continue
            kinds = sim.funcs.get(master, (None, {}))[1]
            for port, other in pins.items():
                if key(other) == key(net) and kinds.get(port, ('output',))[0] == 'input':
                    found.append((inst, port))
        return found

    def driver_output(inst):
        master, pins = by_name[inst]
        kinds = sim.funcs.get(master, (None, {}))[1]
        return [key(net) for port, net in pins.items() if kinds.get(port, ('input',))[0] == 'output'][0]

    def evaluate_with(net, pins_changed, level):
        """NET again, with the listed pins of its cone reading LEVEL"""
        values = {}

        def walk(name):
            if name in values:
                return values[name]
            if name not in sim.drivers:
                values[name] = sim.get(name)
                return values[name]
            inst, _, _, function, pins = sim.comb[sim.drivers[name]]
            override = {}
            for port in inputs_of(function, pins):
                override[port] = level if (inst, port) in pins_changed else walk(key(pins[port]))
            values[name] = evaluate(function, pins, override)
            return values[name]
        return walk(key(net))

    def copy_cone(net, dirty_leaves, constants, inputs):
        """a Verilog expression of NET from the nearest nets whose cones read none of DIRTY_LEAVES"""
        net = key(net)
        if net in constants:
            return f"1'b{constants[net]}"
        if net == "1'b0" or net == "1'b1":
            return net
        if net not in sim.drivers or not (leaves(net) & dirty_leaves):
            return f'past_in[{past_input(net)}]'
        _, _, _, function, pins = sim.comb[sim.drivers[net]]
        text = function
        for port in sorted(inputs_of(function, pins), key=len, reverse=True):
            text = re.sub(rf'\b{port}\b', '(' + copy_cone(pins[port], dirty_leaves, constants, inputs) + ')', text)
        return '(' + text.replace('!', '~').replace('*', ' & ').replace('+', ' | ') + ')'

    def past_input(net):
        if net not in past_inputs:
            past_inputs[net] = len(past_inputs)
        return past_inputs[net]

    def evaluate_copy(expression, inputs):
        env = {f'i{index}': sim.get(net) for net, index in inputs.items()}
        text = re.sub(r'past_in\[(\d+)\]', r'i\1', expression)
        text = text.replace("1'b0", '0').replace("1'b1", 'ONE').replace('~', ' ~')
        env['ONE'] = mask
        return eval(text, {}, env) & mask

    def bits(name, count):
        return [q(f'{name}[{bit}]') for bit in range(count)]

    def biased(nets, target):
        """each vector takes TARGET or a near value in about half the lanes"""
        chosen = rnd.getrandbits(sim.width)
        forced = {}
        for bit, net in enumerate(nets):
            level = mask if (target >> bit) & 1 else 0
            flip = rnd.getrandbits(sim.width) & rnd.getrandbits(sim.width) & rnd.getrandbits(sim.width)
            forced[net] = (chosen & (level ^ flip)) | (~chosen & mask & rnd.getrandbits(sim.width))
        return forced

    marks = bits(WINDOW + 'mark_cycles', 10)
    counts = bits(WINDOW + 'previous_cycles', 10)
    address = [q(f'cfg_addr_q[{bit}]') for bit in range(8)]

    def draw():
        forced = {}
        forced.update(biased(marks, STREAM_LAG))
        forced.update(biased(counts, STREAM_LAG - rnd.getrandbits(1)))
        forced.update(biased(address, STATUS_WORD))
        sim.draw(forced)

    def equal(nets, target):
        result = mask
        for bit, net in enumerate(nets):
            result &= sim.get(net) if (target >> bit) & 1 else ~sim.get(net) & mask
        return result

    def check(what, ok):
        print(f'{"proved" if ok else "FAILED"}: {what}')
        if not ok:
            sys.exit(f'eco_joins: {what} does not hold')

    def polarity_of(net, reference, what):
        value = sim.get(net)
        if value == reference:
            print(f'proved: {what} on {net}')
            return 0
        if value == ~reference & mask:
            print(f'proved: {what}, inverted, on {net}')
            return 1
        sys.exit(f'eco_joins: {net} carries neither {what} nor its complement')

    joins = []
    parameters = {}
    start_previous = flop(WINDOW + 'start_previous')
    renumber = pin(start_previous, 'D')
    joins.append(('input', 'renumber', start_previous, 'D'))
    joins.append(('input', 'start_previous', start_previous, 'Q'))
    for bit in range(10):
        joins.append(('input', f'previous_cycles[{bit}]', flop(f'{WINDOW}previous_cycles[{bit}]'), 'Q'))

    # the window table's terms, each entry in its own vectors
    past_inputs = {}
    past_pair = 0
    lost_polarity = 0
    past_lines = []
    set_pair = 0
    set_inverted = [0, 0]
    cut_registers = {q(WINDOW + name) for name in ('chain', 'lost', 'aligned')} | set(marks) | set(counts)
    for entry in range(ENTRIES):
        draw()
        value = sim.get
        prefix = f'{WINDOW}g_entry[{entry}].'
        fresh = value(q(prefix + 'fresh'))
        previous = value(q(prefix + 'previous'))
        stream_fresh = equal(marks, STREAM_LAG)
        previous_fresh = equal(counts, STREAM_LAG)
        chain = value(q(WINDOW + 'chain'))
        lost = value(q(WINDOW + 'lost'))
        acc_clear = value(q('acc_clear_q'))
        lost_cut = chain & ~stream_fresh & lost & mask
        lost_start = value(renumber) & ~previous_fresh & mask
        older_cut = chain & ~stream_fresh & (previous_fresh | lost) & mask
        setup = value(pin(prefix + 'u_setup_gate.u_cell', 'GATE'))
        age_previous = value(q(WINDOW + 'age_previous'))
        previous_next = (setup & (age_previous | value(renumber))) | (~setup & previous) \
            | (value(renumber) & ~acc_clear)
        lost_now = (fresh & lost_start & previous) | (~fresh & lost_cut)
        cut = (previous_next & stream_fresh & ~value(renumber)) | (~fresh & older_cut) | lost_now
        cut &= mask

        # stage_lost: the pin of D's driver that carries the lost cut takes (older_due AND NOT stage_lost) in the
        # new logic, which must then give D = (fresh AND previous AND lost_start) OR (NOT fresh AND lost_cut AND
        # NOT (older_due AND NOT stage_lost))
        stage_lost = flop(f'{WINDOW}stage_lost[{entry}]')
        check(f'entry {entry}: D of stage_lost is lost_now', value(pin(stage_lost, 'D')) == lost_now)
        held = rnd.getrandbits(sim.width)
        wanted = (fresh & previous & lost_start) | (~fresh & lost_cut & ~held & mask)
        inst, master, function, pins = driver_cell(pin(stage_lost, 'D'))
        chosen = None
        # the entry's fresh flag comes last, since the cut's own pin reads better in the netlist
        ports = sorted(inputs_of(function, pins), key=lambda port: key(pins[port]) == q(prefix + 'fresh'))
        for port in ports:
            for inverted in (0, 1):
                net = key(pins[port])
                level = value(net) & ~held & mask if inverted else value(net) | held
                if evaluate(function, pins, {port: level}) == wanted:
                    chosen = (port, inverted)
                    break
            if chosen:
                break
        if not chosen:
            sys.exit(f'eco_joins: entry {entry}: no pin of {inst} ({master}) takes the held-off term')
        port, inverted = chosen
        print(f'proved: entry {entry}: {inst}/{port} ({master}) with {"AND NOT" if inverted else "OR"} the held-off '
              'term gives the new stage_lost')
        lost_polarity |= inverted << entry
        joins.append(('input', f'lost_keep_in[{entry}]', inst, port))
        joins.append(('output', f'lost_keep_out[{entry}]', inst, port))
        joins.append(('input', f'fresh[{entry}]', flop(prefix + 'fresh'), 'Q'))
        joins.append(('input', f'stage_lost[{entry}]', stage_lost, 'Q'))
        loads = [(inst, port) for inst, port in logic_loads(q(f'{WINDOW}stage_lost[{entry}]'))]
        check(f'entry {entry}: stage_lost feeds one logic pin ({loads})', len(loads) == 1)
        check(f'entry {entry}: that pin lies in the cone of the incomplete flag',
              driver_output(loads[0][0]) in cone(pin(flop(prefix + 'incomplete'), 'D')))
        joins.append(('output', f'lost_eff[{entry}]', loads[0][0], loads[0][1]))

        # stage_past: D = past OR cut, and the new logic needs past alone. One pin of D's driver carries NOT
        # cut; the cone of D is copied from the nearest nets that read none of that pin's registers, with the
        # registers that make the cut 0 at those values, and synthesis maps the copy with the rest
        stage_past = flop(f'{WINDOW}stage_past[{entry}]')
        inst, master, function, pins = driver_cell(pin(stage_past, 'D'))
        cut_ports = [port for port in inputs_of(function, pins) if value(key(pins[port])) == ~cut & mask]
        check(f'entry {entry}: one pin of {inst} ({master}) carries NOT cut', len(cut_ports) == 1)
        cut_leaves = leaves(key(pins[cut_ports[0]]))
        constants = {q(WINDOW + 'chain'): 0, q(WINDOW + 'lost'): 0, q('acc_bcr_q'): 0, q(prefix + 'previous'): 0,
                     q(WINDOW + 'age_previous'): 0}
        check(f'entry {entry}: the cut reads chain, lost, acc_bcr_q, previous and age_previous',
              set(constants) <= cut_leaves)
        # a driver that gives NOT (a OR b) with its cut pin high, both clean, is read as the pair
        ports = inputs_of(function, pins)
        parts = [port for port in ports if port != cut_ports[0]]
        pair = len(ports) == 3 and all(not (leaves(key(pins[port])) & cut_leaves) for port in parts)
        if pair:
            trial = {parts[0]: rnd.getrandbits(sim.width), parts[1]: rnd.getrandbits(sim.width), cut_ports[0]: mask}
            pair = evaluate(function, pins, trial) == ~(trial[parts[0]] | trial[parts[1]]) & mask
        if pair:
            first, second = (past_input(key(pins[port])) for port in parts)
            past_pair |= 1 << entry
            past_lines.append(f'  assign past_a[{entry}] = past_in[{first}];')
            past_lines.append(f'  assign past_b[{entry}] = past_in[{second}];')
            print(f'proved: entry {entry}: past is NOT ({inst}/{parts[0]} OR {inst}/{parts[1]}), which read none of the cut\'s registers')
        else:
            expression = copy_cone(pin(stage_past, 'D'), cut_leaves, constants, past_inputs)
            past_lines.append(f'  assign past_a[{entry}] = ~{expression};')
            past_lines.append(f'  assign past_b[{entry}] = 1\'b0;')
            copy_value = evaluate_copy(expression, past_inputs)
            check(f'entry {entry}: the copy of the cone is D wherever the cut is 0',
                  copy_value & ~cut & mask == value(pin(stage_past, 'D')) & ~cut & mask)

        # the entry's incomplete flag is set by close AND stage_lost AND NOT acc_clear, which a net of its D cone
        # carries in one polarity or the other; the one nearest the D pin is taken
        incomplete = flop(prefix + 'incomplete')
        state = [value(q(f'{prefix}state[{bit}]')) for bit in range(2)]
        state_open = state[1] & ~state[0] & mask
        stage_fresh = value(q(WINDOW + 'stage_fresh'))
        stage_previous_fresh = value(q(WINDOW + 'stage_previous_fresh'))
        reached = ~fresh | (previous & stage_previous_fresh) | (~previous & stage_fresh)
        close = value(q(WINDOW + 'stage_enable')) & reached & value(q(f'{WINDOW}stage_open[{entry}]')) \
            & value(q(f'{WINDOW}stage_past[{entry}]')) & state_open
        closed_lost = close & value(q(f'{WINDOW}stage_lost[{entry}]')) & ~acc_clear & mask
        def carrier(reference):
            found = [net for net in cone(pin(incomplete, 'D')) if value(net) in (reference, ~reference & mask)]
            found.sort(key=lambda net: -len(cone(net)))
            return found[0] if found else None

        def join_at(port_name, net, reference, what):
            inst, master, pins = driver(net)
            port = [p for p, n in pins.items() if key(n) == net][0]
            joins.append(('input', port_name, inst, port))
            return polarity_of(net, reference, f'{what}, {master} {inst}/{port}')

        net = carrier(closed_lost)
        if net is not None:
            set_inverted[0] |= join_at(f'set_a[{entry}]', net, closed_lost,
                                       f'entry {entry}: close AND stage_lost AND NOT acc_clear') << entry
            continue
        # no net carries the product, so the new logic makes it again from its stage_lost and a net that carries
        # the rest
        closed = close & ~acc_clear & mask
        net = carrier(closed)
        if net is None:
            sys.exit(f'eco_joins: entry {entry}: no net of the incomplete flag\'s D cone carries its set term')
        set_pair |= 1 << entry
        set_inverted[1] |= join_at(f'set_b[{entry}]', net, closed, f'entry {entry}: close AND NOT acc_clear') << entry

    # the status word: its select is the address's bits 7:3 at 0 and bits 2:0 at 6, and the write strobe is the
    # request with the write flag, each found on a net of the lane's register decode in either polarity
    first = flop('u_regs.first_data[1]')
    joins.append(('input', 'status_data_in', first, 'D'))
    joins.append(('output', 'status_data_out', first, 'D'))
    terms = (('status_upper', lambda: equal(address[3:], STATUS_WORD >> 3)),
             ('status_low', lambda: equal(address[:3], STATUS_WORD & 7)),
             ('status_write', lambda: sim.get(q('cfg_req_q')) & sim.get(q('cfg_write_q'))))
    candidates = {}
    draw()
    for name, reference in terms:
        wanted = reference()
        for master, inst, pins in insts:
            for port, net in pins.items():
                net = key(net)
                if net in sim.drivers and name not in candidates and sim.get(net) in (wanted, ~wanted & mask):
                    candidates[name] = net
        if name not in candidates:
            sys.exit(f'eco_joins: no net carries the {name.replace("_", " ")} term')
    # a second draw for the proof
    draw()
    for name, reference in terms:
        net = candidates[name]
        inverted = polarity_of(net, reference(), name.replace('_', ' '))
        inst, master, function, pins = driver_cell(net)
        port = [p for p, n in pins.items() if key(n) == net][0]
        joins.append(('input', name, inst, port))
        parameters[f'{name.upper()}_INVERTED'] = f"1'b{inverted}"

    for net, index in past_inputs.items():
        inst, master, function, pins = driver_cell(net) if net in sim.drivers else (None, None, None, None)
        if inst is None:
            holder = [(name, port) for master, name, pins in insts for port, other in pins.items()
                      if key(other) == net and (sim.funcs.get(master, (True, {}))[1].get(port, ('input',))[0] == 'output')]
            if not holder:
                sys.exit(f'eco_joins: the past input {net} has no driver pin')
            inst, port = holder[0]
        else:
            port = [p for p, n in pins.items() if key(n) == net][0]
        joins.append(('input', f'past_in[{index}]', inst, port))
    with open(past_file, 'w') as channel:
        channel.write(f'// generated by flow/eco_joins.py from {netlist}\n')
        channel.write('// each entry\'s past term as NOT (past_a OR past_b), from the cone of its stage_past register with the cut\n')
        channel.write('// at 0: the two nets of a pair, or the copied cone in past_a\n')
        channel.write(f'module lane_delta_past (\n  input  logic [{len(past_inputs) - 1}:0] past_in,\n'
                      '  output logic [7:0] past_a,\n  output logic [7:0] past_b\n);\n\n')
        channel.write('\n'.join(past_lines) + '\n\nendmodule\n')
    parameters['PAST_INPUTS'] = str(len(past_inputs))
    parameters['PAST_PAIR'] = f"8'b{past_pair:08b}"
    for net, index in past_inputs.items():
        inst, master, function, pins = driver_cell(net) if net in sim.drivers else (None, None, None, None)
        if inst is None:
            holder = [(name, port) for master, name, pins in insts for port, other in pins.items()
                      if key(other) == net and (sim.funcs.get(master, (True, {}))[1].get(port, ('input',))[0] == 'output')]
            if not holder:
                sys.exit(f'eco_joins: the past input {net} has no driver pin')
            inst, port = holder[0]
        else:
            port = [p for p, n in pins.items() if key(n) == net][0]
        joins.append(('input', f'past_in[{index}]', inst, port))
    with open(past_file, 'w') as channel:
        channel.write(f'// generated by flow/eco_joins.py from {netlist}\n')
        channel.write('// each entry\'s past term as NOT (past_a OR past_b), from the cone of its stage_past register with the cut\n')
        channel.write('// at 0: the two nets of a pair, or the copied cone in past_a\n')
        channel.write(f'module lane_delta_past (\n  input  logic [{len(past_inputs) - 1}:0] past_in,\n'
                      '  output logic [7:0] past_a,\n  output logic [7:0] past_b\n);\n\n')
        channel.write('\n'.join(past_lines) + '\n\nendmodule\n')
    parameters['PAST_INPUTS'] = str(len(past_inputs))
    parameters['PAST_PAIR'] = f"8'b{past_pair:08b}"
    parameters['LOST_KEEP_INVERTED'] = f"8'b{lost_polarity:08b}"
    parameters['SET_PAIR'] = f"8'b{set_pair:08b}"
    parameters['SET_A_INVERTED'] = f"8'b{set_inverted[0]:08b}"
    parameters['SET_B_INVERTED'] = f"8'b{set_inverted[1]:08b}"
    with open(joins_file, 'w') as channel:
        channel.write(f'# generated by flow/eco_joins.py from {netlist}\n')
        channel.write('# kind (input: the net on the pin; output: the pin itself), new logic port, instance, pin\n')
        channel.write('set eco_joins {\n')
        for kind, port, inst, name in joins:
            channel.write(f'  {{{kind} {{{port}}} {{{inst}}} {name}}}\n')
        channel.write('}\n')
    with open(parameters_file, 'w') as channel:
        channel.write(' '.join(f'{name}={value}' for name, value in parameters.items()) + '\n')
    print(' '.join(f'{name}={value}' for name, value in parameters.items()) + f', {len(joins)} joins')


if __name__ == '__main__':
    main()
