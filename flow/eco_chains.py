#!/usr/bin/env python3
import re
import sys

start_list, netlist, output = sys.argv[1:4]

text = open(netlist).read()
drivers = {}
flops = {}
buffers = {}
inverters = {}
for master, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
    name = name.lstrip("\\")
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = name
    if master.startswith("sg13g2_sdf"):
        flops[name] = (master, pins)
    elif re.match(r"sg13g2_(buf|dlygate)", master):
        buffers[name] = pins["A"]
    elif master.startswith("sg13g2_inv_"):
        inverters[name] = pins["A"]

header, *rows = open(start_list).read().splitlines()
chains = {}
info = {}
for row in rows:
    chain, position, instance, cell, edge, root = row.split("\t")
    chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    info[instance.replace("\\", "")] = (edge, root)

# the flop that feeds each scan input, past any buffers
follower = {}
for name, (master, pins) in flops.items():
    net = pins.get("SCD")
    seen = 0
    # past buffers and inverter pairs
    while net in drivers and seen < 50:
        if drivers[net] in buffers:
            net = buffers[drivers[net]]
        elif drivers[net] in inverters and inverters[drivers[net]] in drivers \
                and drivers[inverters[drivers[net]]] in inverters:
            net = inverters[drivers[inverters[drivers[net]]]]
        else:
            break
        seen += 1
    source = drivers.get(net)
    if source in flops:
        if source in follower:
            sys.exit(f"eco_chains: {source} feeds the scan inputs of both {follower[source]} and {name}")
        follower[source] = name

with open(output, "w") as channel:
    channel.write(header + "\n")
    for chain in sorted(chains):
        members = [name for _, name in sorted(chains[chain])]
        if members[0] not in flops:
            sys.exit(f"eco_chains: chain {chain} head {members[0]} is not in {netlist}")
        order = [members[0]]
        while order[-1] in follower:
            order.append(follower[order[-1]])
            if len(order) > 10 * len(members):
                sys.exit(f"eco_chains: chain {chain} loops")
        if order[-1] != members[-1]:
            sys.exit(f"eco_chains: chain {chain} ends at {order[-1]}, not at the start's tail {members[-1]}")
        added = [name for name in order if name not in info]
        for position, name in enumerate(order):
            # the ECO's registers are rising-edge flops on clk_lhc
            edge, root = info.get(name, ("rise", "clk_lhc"))
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            channel.write(f"{chain}\t{position}\t{escaped}\t{flops[name][0]}\t{edge}\t{root}\n")
        print(f"chain {chain}: {len(order)} cells, {len(members)} in the start, added {' '.join(added) or 'none'}")
